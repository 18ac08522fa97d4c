# Hand-off views of the finished block at one corner, and with the slow one its LEF abstract

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl

set role $::env(CORNER_ROLE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/l1_cluster_$role.spef
read_spef $results/l1_cluster_$role.spef
read_sdc $::env(SDC_FILE)
write_timing_model -library_name l1_cluster_$role -cell_name l1_cluster $results/l1_cluster_$role.lib

if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/l1_cluster.lef
}
