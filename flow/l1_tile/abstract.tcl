# Views of the placed tile for the top: the LEF abstract, and the timing view of one corner

source $::env(FLOW_DIR)/common/setup.tcl

estimate_parasitics -placement
write_timing_model -library_name l1_tile_$::env(CORNER_ROLE) -cell_name l1_tile $results/l1_tile_$::env(CORNER_ROLE).lib

if {$::env(CORNER_ROLE) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/l1_tile.lef
}
