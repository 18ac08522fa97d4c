# l1_tile routing on M2 to M5: global route, repair on its wires, fill, detailed route

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(RULES_TCL)
source $flow_dir/common/clock.tcl

set_routing_layers -signal $signal_layers -clock $rules_clock_layers($design)
set_placement_padding -masters $rules_padded_masters -left 1 -right 1

# Router settings of this stage that the make include names
if {[info exists ::env(ROUTE_HOOK)]} { source $::env(ROUTE_HOOK) }

set_wire_rc -clock -layer $clock_wire_layer
set reports [file normalize $::env(REPORTS_DIR)]

# Global route
foreach {layer share} $route_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# The mean clock arrival moves with the wires, and port budgets count from it
read_sdc $::env(SDC_FILE)
set report $reports/groute_timing.rpt
set out [open $report w]
report_clock_arrivals clk $corners $out
close $out
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
puts "global route, before repair:\n[exec grep -E {^wns|^tns|^worst} $report]"

# Repair on the global routes
global_route -start_incremental
# The functional constraints hold scan_en and test_mode by case analysis, which keeps repair off their nets, and the
# first routed tile left 61 scan enable pins over the slew limit. Lift it for the design repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup
if {$groute_hold_repair} { repair_timing -hold -hold_margin $hold_margin }
repair_timing -setup
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1 >> $report
}
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
puts "global route, after repair:\n[exec grep -E {^wns|^tns|^worst|^Design} $report | tail -4]"

# Antennas; the kit states no antenna rules, so any fault here means a changed technology LEF
set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_faults} { error "$antenna_faults antenna faults after global routing" }

# Fill, then detailed route
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $results/route.odb
write_def $results/route.def

# Timing of the routed tile
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef
read_sdc $::env(SDC_FILE)
set report $reports/route_timing.rpt
set out [open $report w]
report_clock_arrivals clk $corners $out
close $out
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1 >> $report
}
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
puts "routed:\n[exec grep -E {^wns|^tns|^worst|^Design} $report]"
