# Hand-off views of the finished tile: parasitics and the timing view of one corner, and with the slow
# one the LEF abstract and the netlist. The kit has one set of extraction rules, so the parasitics are
# the same at every corner.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl

set role $::env(CORNER_ROLE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/l1_tile_$role.spef
read_spef $results/l1_tile_$role.spef
read_sdc $::env(SDC_FILE)
write_timing_model -library_name l1_tile_$role -cell_name l1_tile $results/l1_tile_$role.lib

if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/l1_tile.lef
    write_verilog $results/l1_tile.v
}
