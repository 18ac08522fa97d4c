# l1_tile floorplan: outline, SRAM rows, pins, taps, supply grid and scan flops

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(RULES_TCL)
source $flow_dir/common/scan.tcl

proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Cell and SRAM area of the netlist
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isBlock]} {
        error "unexpected macro [$inst getName] of [$master getName]"
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $srams] != 2 * $srams_per_row} {
    error "found [llength $srams] instances of $sram_master, expected [expr {2 * $srams_per_row}]"
}

# Square core at the starting utilization. A later layout in the outline of an earlier one gets that
# outline as DIE_AREA, and its utilization follows from its cells.
if {[info exists ::env(DIE_AREA)]} {
    lassign $::env(DIE_AREA) die_x0 die_y0 die_width die_height
    if {$die_x0 != 0 || $die_y0 != 0} { error "DIE_AREA must start at the origin: $::env(DIE_AREA)" }
} else {
    set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
    set die_width [snap_up [expr {$side + 2 * $core_margin}] $width_step]
    set die_height [snap_up [expr {$side + 2 * $core_margin}] $height_step]
}
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts [format "tile: cells %.1f um2, SRAMs %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# SRAM rows
# Banks in name order: the first eight go to the outer row, west to east. In each pair the western
# SRAM is mirrored, so both face their pins into the channel between them.
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]
set srams [lsort -dictionary [lmap inst $srams { $inst getName }]]

lassign $band_shares port_share centre_share remote_share
set free_height [expr {$core_y1 - $core_y0 - 2 * $sram_height}]
set outer_row_y [snap_down [expr {$core_y1 - $port_share * $free_height - $sram_height}] $height_step]
set inner_row_y [snap_up [expr {$core_y0 + $remote_share * $free_height}] $height_step]

# Columns follow the strap grid. Rails between two SRAMs reach the grid only through straps in that
# space, so every space is centred on a strap pair. Without that the grid adds straps of its own
# there, off the landing tracks. The pin channel inside a pair is the wide one; a pair pitch of an
# even number of strap pitches then centres the space behind the pair too.
set pair_pitch [snap_up [expr {2 * $sram_width + $pair_channel + $back_channel}] [expr {2 * $strap_pitch}]]
set pair_width [expr {2 * $sram_width + $pair_channel}]
set span [expr {($srams_per_row / 2 - 1) * $pair_pitch + $pair_width}]
set space_centre [expr {$sram_width + $pair_channel / 2}]
set wanted [expr {$core_x0 + ($core_x1 - $core_x0 - $span) / 2}]

# The strap grid follows the centred SRAMs, in steps of the landing period
set first_strap [expr {$wanted + $space_centre - $strap_pair_step / 2}]
set first_strap [expr {$first_strap - ceil(($first_strap - $strap_start) / $strap_pitch - 1e-9) * $strap_pitch}]
set first_strap [expr {$rules_landing_offset + round(($first_strap - $rules_landing_offset) / $rules_reserved_period) * $rules_reserved_period}]
if {$first_strap < $strap_start} { set first_strap [expr {$first_strap + $strap_pitch}] }
set pair_centre [expr {$first_strap + $strap_pair_step / 2}]
set steps [expr {round(($wanted + $space_centre - $pair_centre) / $strap_pitch)}]
set first_column [snap_down [expr {$pair_centre + $steps * $strap_pitch - $space_centre}] 0.054]
set least_margin [expr {[lindex $halo 0] + $strap_pitch + $strap_pair_step + $strap_width}]
if {$first_column - $core_x0 < $least_margin || $core_x1 - ($first_column + $span) < $least_margin} {
    error "core too narrow for $srams_per_row SRAMs at a pair pitch of $pair_pitch um"
}

foreach name $srams index [lsearch -all $srams *] {
    set row [expr {$index / $srams_per_row}]
    set column [expr {$index % $srams_per_row}]
    set x [expr {$first_column + ($column / 2) * $pair_pitch + ($column % 2) * ($sram_width + $pair_channel)}]
    set y [expr {$row == 0 ? $outer_row_y : $inner_row_y}]
    set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# Core pins on the outer edge, in the pin order of the cores
set fields {}
set pins_per_core 0
set order [open $flow_dir/$design/$core_pin_file]
while {[gets $order line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line signal width
    lappend fields $signal $width
    incr pins_per_core $width
}
close $order

proc track_positions {layer from to count} {
    # Centres of count tracks of a vertical layer, spread evenly over [from, to].
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set origins [$grid getGridX]
    set pitch [expr {[lindex $origins 1] - [lindex $origins 0]}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set first [lindex $origins 0]
    set step [expr {($to - $from) / double($count)}]
    set positions {}
    for {set index 0} {$index < $count} {incr index} {
        set target [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
        set track [expr {$first + round(double($target - $first) / $pitch) * $pitch}]
        lappend positions [expr {$track / double($dbu)}]
    }
    return $positions
}

set cores 8
set core_span [expr {($core_x1 - $core_x0) / $cores}]
for {set c 0} {$c < $cores} {incr c} {
    set x0 [expr {$core_x0 + $c * $core_span}]
    set positions [track_positions $pin_layer $x0 [expr {$x0 + $core_span}] $pins_per_core]
    set index 0
    foreach {signal width} $fields {
        for {set bit 0} {$bit < $width} {incr bit} {
            set name "$signal\[[expr {$width * $c + $bit}]\]"
            if {[$block findBTerm $name] eq "NULL"} { error "no port $name for core $c" }
            place_pin -pin_name $name -layer $pin_layer -location [list [lindex $positions $index] $die_height] \
                -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
            incr index
        }
    }
}

# Remote, clock, reset, configuration and scan pins on the inner edge
set placed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { dict set placed [$bterm getName] 1 }
}
set edge_x $core_x0
foreach group $inner_groups share $inner_shares {
    set names {}
    foreach pattern $group {
        foreach bterm [lsort -dictionary [lmap b [$block getBTerms] { $b getName }]] {
            if {[string match $pattern $bterm] && ![dict exists $placed $bterm] && $bterm ni $names} {
                lappend names $bterm
            }
        }
    }
    set span [expr {$share * ($core_x1 - $core_x0)}]
    foreach name $names x [track_positions $pin_layer $edge_x [expr {$edge_x + $span}] [llength $names]] {
        place_pin -pin_name $name -layer $pin_layer -location [list $x 0] \
            -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
        dict set placed $name 1
    }
    set edge_x [expr {$edge_x + $span}]
}
foreach bterm [$block getBTerms] {
    if {![dict exists $placed [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        error "port [$bterm getName] matches no pin group"
    }
}

# Rows around the SRAMs, taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [lindex $halo 0] -halo_width_y [lindex $halo 1]

source $flow_dir/$design/pdn.tcl

swap_scan_flops $block
global_connect

write_db $results/floorplan.odb
write_def $results/floorplan.def
