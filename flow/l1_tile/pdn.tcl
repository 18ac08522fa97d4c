# l1_tile supply grid: M1 and M2 rails, M5 straps that are the tile's supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Each strap centre lies under the M7 track that is farthest from the reserved ones, so the top's
# stacked vias onto it keep clear of the reserved tracks. That holds because the top places every
# tile at a multiple of the reserved period.
set strap_offset [expr {$first_strap - $core_x0}]

define_pdn_grid -name tile -voltage_domains CORE -pins $strap_layer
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
