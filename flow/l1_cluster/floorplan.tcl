# l1_cluster floorplan: eight tiles around the spine, channels, pins, taps, supply mesh and scan flops

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(RULES_TCL)
source $flow_dir/common/scan.tcl

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Tiles in name order: the first four form the north row, west to east
set tiles {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tile_master} {
        lappend tiles [$inst getName]
    } elseif {[$master isBlock]} {
        error "unexpected macro [$inst getName] of [$master getName]"
    } else {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 2 * $tiles_per_row} { error "found [llength $tiles] tiles, expected [expr {2 * $tiles_per_row}]" }
set tile [[ord::get_db] findMaster $tile_master]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]

# Outline from the tiles and channels. Tile origins stay on multiples of the reserved M7 period,
# which keeps every tile supply strap in the same place between reserved tracks.
if {abs(fmod($x_step, $rules_reserved_period)) > 1e-6 && abs(fmod($x_step, $rules_reserved_period) - $rules_reserved_period) > 1e-6} {
    error "x_step $x_step is no multiple of the reserved period $rules_reserved_period"
}
set first_x [snap_down $west_channel $x_step]
set tile_pitch [snap_up [expr {$tile_width + $least_gap}] $x_step]
set south_y [snap_down $edge_channel $y_step]
set north_y [snap_down [expr {$south_y + $tile_height + $spine}] $y_step]
set die_width [snap_up [expr {$first_x + ($tiles_per_row - 1) * $tile_pitch + $tile_width + $edge_channel}] 0.432]
set die_height [snap_up [expr {$north_y + $tile_height + $edge_channel}] $y_step]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Tracks, with one M7 track in four left out: the chip routes over the block on those
source $::env(MAKE_TRACKS)
set reserved [[[ord::get_db] getTech] findLayer $rules_reserved_layer]
set grid [$block findTrackGrid $reserved]
set y_origin [lindex [$grid getGridY] 0]
set y_count [llength [$grid getGridY]]
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $reserved]
set period [expr {round($rules_reserved_period * $dbu)}]
set die_x [expr {round($die_width * $dbu)}]
foreach offset $rules_kept_offsets {
    set origin [expr {round($offset * $dbu)}]
    $grid addGridPatternX $origin [expr {($die_x - $origin) / $period + 1}] $period
}
$grid addGridPatternY $y_origin $y_count [expr {round($rules_track_pitch * $dbu)}]

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

foreach name $tiles index [lsearch -all $tiles *] {
    set row [expr {$index / $tiles_per_row}]
    set x [expr {$first_x + ($index % $tiles_per_row) * $tile_pitch}]
    if {$row == 0} {
        place_macro -macro_name $name -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x $south_y] -orientation MX -exact
    }
    [$block findInst $name] setPlacementStatus FIRM
}
set channel_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - [llength $tiles] * $tile_width * $tile_height}]
puts [format "top: die %.3f x %.3f um, tiles at x %.3f + k * %.3f, y %.3f and %.3f; cells %.1f um2 in %.1f um2 of channels (%.1f%%)" \
    $die_width $die_height $first_x $tile_pitch $north_y $south_y $cell_area $channel_area [expr {100 * $cell_area / $channel_area}]]

# Core pins on the north and south edges, each facing its pin on the tile
set fields {}
set order [open $flow_dir/l1_tile/$core_pin_file]
while {[gets $order line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend fields {*}$line
}
close $order

set cores_per_tile 8
foreach name $tiles index [lsearch -all $tiles *] {
    set inst [$block findInst $name]
    set edge_y [expr {$index < $tiles_per_row ? $die_height : 0}]
    for {set local 0} {$local < $cores_per_tile} {incr local} {
        set global [expr {$index * $cores_per_tile + $local}]
        foreach {signal width} $fields {
            for {set bit 0} {$bit < $width} {incr bit} {
                set tile_pin [$inst findITerm "$signal\[[expr {$width * $local + $bit}]\]"]
                set port "$signal\[[expr {$width * $global + $bit}]\]"
                if {$tile_pin eq "NULL" || [$block findBTerm $port] eq "NULL"} { error "no pin pair for $port" }
                set box [$tile_pin getBBox]
                set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                place_pin -pin_name $port -layer $core_pin_layer -location [list $x $edge_y] \
                    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
            }
        }
    }
}

# Host, APB, clocks, resets and scan on the west edge, north to south
proc track_positions {layer from to count} {
    # Centres of count tracks of a horizontal layer, spread evenly over [from, to].
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set origins [$grid getGridY]
    set pitch [expr {[lindex $origins 1] - [lindex $origins 0]}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set first [lindex $origins 0]
    set step [expr {($to - $from) / double($count)}]
    set positions {}
    for {set index 0} {$index < $count} {incr index} {
        set target [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
        lappend positions [expr {($first + round(double($target - $first) / $pitch) * $pitch) / double($dbu)}]
    }
    return $positions
}

set placed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { dict set placed [$bterm getName] 1 }
}
set all_ports [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
set edge_y $core_y1
foreach group $west_groups share $west_shares {
    set names {}
    foreach pattern $group {
        foreach port $all_ports {
            if {[string match $pattern $port] && ![dict exists $placed $port] && $port ni $names} { lappend names $port }
        }
    }
    set span [expr {$share * ($core_y1 - $core_y0)}]
    set positions [lreverse [track_positions $west_pin_layer [expr {$edge_y - $span}] $edge_y [llength $names]]]
    foreach port $names y $positions {
        place_pin -pin_name $port -layer $west_pin_layer -location [list 0 $y] \
            -pin_size [list $pin_depth 0.024] -force_to_die_boundary
        dict set placed $port 1
    }
    set edge_y [expr {$edge_y - $span}]
}
foreach bterm [$block getBTerms] {
    if {![dict exists $placed [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        error "port [$bterm getName] matches no pin group"
    }
}

# Rows in the channels, taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $halo 0] -halo_width_y [lindex $halo 1]

source $flow_dir/$design/pdn.tcl

swap_scan_flops $block
global_connect

write_db $results/floorplan.odb
write_def $results/floorplan.def
