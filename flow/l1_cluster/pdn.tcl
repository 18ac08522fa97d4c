# l1_cluster supply: rails and M5 straps in the channels, an M8 and M9 mesh over everything,
# and stacked vias from M8 down to the tiles' M5 supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channel straps: a VDD and VSS pair in the middle of every gap between tiles, and one every channel
# strap pitch from there. They lie midway between reserved M7 tracks, like the tiles' own, so that
# their stacked vias keep clear of those tracks too.
set period $rules_reserved_period
if {abs($tile_pitch / $channel_strap_pitch - round($tile_pitch / $channel_strap_pitch)) > 1e-6} {
    error "channel strap pitch $channel_strap_pitch um does not divide the tile pitch $tile_pitch um"
}
set gap_centre [expr {$first_x + $tile_width + ($tile_pitch - $tile_width) / 2}]
set pair_start [expr {$gap_centre - $channel_strap_pair_step / 2}]
set pair_start [expr {$rules_landing_offset + round(($pair_start - $rules_landing_offset) / $period) * $period}]
set first_strap [expr {$pair_start - floor(($pair_start - $core_x0 - 1.0) / $channel_strap_pitch) * $channel_strap_pitch}]

# M8 straps follow the tile's supply pins: rows of VDD and VSS pins alternate every half pitch, and
# each M8 strap lies on one row of every tile in both tile rows.
set tile_master_db [[ord::get_db] findMaster $tile_master]
set pin_rows [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
    set rows {}
    foreach mpin [[$tile_master_db findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M5"} continue
            lappend rows [expr {([$box yMin] + [$box yMax]) / 2}]
            set pin_height [expr {[$box yMax] - [$box yMin]}]
        }
    }
    dict set pin_rows $net_name [lsort -integer -unique $rows]
}
set vdd_rows [dict get $pin_rows VDD]
set mesh_step [expr {[lindex $vdd_rows 1] - [lindex $vdd_rows 0]}]
set vss_first [lindex [dict get $pin_rows VSS] 0]
if {[expr {($vss_first - [lindex $vdd_rows 0]) % $mesh_step}] * 2 != $mesh_step} {
    error "tile supply pin rows of VSS do not lie halfway between those of VDD"
}
if {$pin_height != round($mesh_width * $dbu)} {
    error "tile supply pins are [expr {$pin_height / double($dbu)}] um tall, the M8 straps $mesh_width um"
}
set north [$block findInst [lindex $tiles 0]]
set south [$block findInst [lindex $tiles $tiles_per_row]]
set tile_height_dbu [$tile_master_db getHeight]
set north_row [expr {[lindex [$north getLocation] 1] + [lindex $vdd_rows 0]}]
set south_row [expr {[lindex [$south getLocation] 1] + $tile_height_dbu - [lindex $vdd_rows 0]}]
if {($north_row - $south_row) % $mesh_step != 0} {
    error "tile rows stand [expr {($north_row - $south_row) / double($dbu)}] um apart, no multiple of the M8 pitch"
}
set mesh_pitch_m8 [expr {$mesh_step / double($dbu)}]
set core_y0_dbu [[$block getCoreArea] yMin]
set m8_offset [expr {($north_row - $core_y0_dbu) % $mesh_step}]
set m8_offset [expr {$m8_offset / double($dbu)}]

# Stacks of at most eight cuts a layer at 0.078 um keep the M6 pads below 0.64 um and the V6 cuts
# 45 nm apart, as the kit's deck wants.
set stack_vias {-max_columns 1 -max_rows 8 -cut_pitch 0.078}

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $channel_strap_width \
    -spacing [expr {$channel_strap_pair_step - $channel_strap_width}] -pitch $channel_strap_pitch \
    -offset [expr {$first_strap - $core_x0}] -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch_m8 / 2 - $mesh_width}] \
    -pitch $mesh_pitch_m8 -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset [expr {$m9_pitch / 4}] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} {*}$stack_vias
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: their M5 supply pins meet the M8 straps above them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -halo $halo
add_pdn_connect -grid tiles -layers {M5 M8} {*}$stack_vias

pdngen

# Every tile supply pin must sit under an M8 strap of its own net
set m8 [[[ord::get_db] getTech] findLayer M8]
foreach net_name {VDD VSS} {
    set spans {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m8} { lappend spans [list [$box yMin] [$box yMax]] }
        }
    }
    set missed 0
    foreach name $tiles {
        set inst [$block findInst $name]
        set base [lindex [$inst getLocation] 1]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX}} { error "tile $name is placed $orient" }
        foreach mpin [[$tile_master_db findMTerm $net_name] getMPins] {
            foreach box [$mpin getGeometry] {
                if {$orient eq "R0"} {
                    set low [expr {$base + [$box yMin]}]
                    set high [expr {$base + [$box yMax]}]
                } else {
                    set low [expr {$base + $tile_height_dbu - [$box yMax]}]
                    set high [expr {$base + $tile_height_dbu - [$box yMin]}]
                }
                set covered 0
                foreach span $spans {
                    if {[lindex $span 0] <= $low && $high <= [lindex $span 1]} { set covered 1; break }
                }
                if {!$covered} { incr missed }
            }
        }
    }
    if {$missed > 0} { error "$missed tile supply pins of $net_name lie under no M8 strap of $net_name" }
}

# Resistance of the mesh layers, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
