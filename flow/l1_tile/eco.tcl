# l1_tile change on the routed database: the last setup, hold and slew repairs, rerouted in place

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(RULES_TCL)
source $flow_dir/common/clock.tcl

set_routing_layers -signal $signal_layers -clock $rules_clock_layers($design)
set_placement_padding -masters $rules_padded_masters -left 1 -right 1

# Router settings of this stage that the make include names
if {[info exists ::env(ROUTE_HOOK)]} { source $::env(ROUTE_HOOK) }

set reports [file normalize $::env(REPORTS_DIR)]

# Timing of the routed tile
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/eco_start.spef
read_spef $results/eco_start.spef

# Port budgets count from the mean clock arrival on the extracted wires
read_sdc $::env(SDC_FILE)
set report $reports/eco_timing.rpt
set out [open $report w]
puts $out "Before the change"
report_clock_arrivals clk $corners $out
close $out
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "routed:\n[exec grep -E {^wns|^tns|^worst} $report]"

# Repair, with the fill out of the way
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement
check_placement -verbose
global_route -end_incremental

filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

write_db $results/eco.odb
write_def $results/eco.def

# Timing after the change
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/eco.spef
read_spef $results/eco.spef
read_sdc $::env(SDC_FILE)
set out [open $report a]
puts $out "\nAfter the change"
report_clock_arrivals clk $corners $out
close $out
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1 >> $report
}
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
puts "after the change:\n[exec grep -E {^wns|^tns|^worst|^Design} $report | tail -4]"
