# l1_cluster supply: rails and M5 straps in the channels, an M8 and M9 mesh over everything,
# and stacked vias from M8 down to the tiles' M5 supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channel straps line up with the tiles' own, midway between reserved M7 tracks, so that their
# stacked vias keep clear of those tracks too.
set period $rules_reserved_period
set first_strap [expr {$rules_landing_offset + ceil(($core_x0 + 1.0 - $rules_landing_offset) / $period - 1e-9) * $period}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $channel_strap_width \
    -spacing [expr {$channel_strap_pair_step - $channel_strap_width}] -pitch $channel_strap_pitch \
    -offset [expr {$first_strap - $core_x0}] -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 4}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 4}] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -max_columns 1
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: their M5 supply pins meet the M8 straps above them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -halo $halo
add_pdn_connect -grid tiles -layers {M5 M8} -max_columns 1

pdngen

# Resistance of the mesh layers, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
