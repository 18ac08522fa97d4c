# l1_tile supply grid: M1 and M2 rails, M5 straps, and supply pins where the top's stacked vias land

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Each strap centre lies under the M7 track that is farthest from the reserved ones, so the top's
# stacked vias onto it keep clear of the reserved tracks. That holds because the top places every
# tile at a multiple of the reserved period.
set strap_offset [expr {$first_strap - $core_x0}]

define_pdn_grid -name tile -voltage_domains CORE
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer $strap_layer -width $strap_width -spacing [expr {$strap_pair_step - $strap_width}] \
    -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $strap_layer]

# SRAM supply pins on M4, joined by the straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $halo
add_pdn_connect -grid sram -layers [list M4 $strap_layer]

pdngen

# Supply pins
# The pins are only the pieces of strap under the top's M8 straps, so that both levels' drop analyses
# feed the tile where the top's vias really land. A VDD row lies on the tile's horizontal centre line and
# the nets alternate every half pitch from there, which is the same pattern seen from a mirrored tile.
set strap_layer_db [[[ord::get_db] getTech] findLayer $strap_layer]
set die_height [[$block getDieArea] yMax]
set centre_row [expr {$die_height / 2.0}]
set row_step [expr {round($landing_pitch * $dbu / 2.0)}]
set half_height [expr {round($landing_height * $dbu / 2.0)}]
foreach net_name {VDD VSS} phase {0 1} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
    }
    set pins 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $strap_layer_db} continue
            set y0 [$box yMin]
            set y1 [$box yMax]
            if {$y1 - $y0 < 4 * $row_step} continue
            set first [expr {int(ceil(($y0 + $half_height - $centre_row) / double(2 * $row_step) - $phase / 2.0))}]
            for {set row $first} {1} {incr row} {
                set y [expr {round($centre_row + (2 * $row + $phase) * $row_step)}]
                if {$y + $half_height > $y1} break
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $strap_layer_db [$box xMin] [expr {$y - $half_height}] [$box xMax] [expr {$y + $half_height}]
                $pin setPlacementStatus FIRM
                incr pins
            }
        }
    }
    if {$pins == 0} { error "no supply pins for $net_name" }
    puts "supply pins: $pins on $net_name"
}
