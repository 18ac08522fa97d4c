# l1_cluster placement: global placement, scan chains, repair, detailed placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(RULES_TCL)
source $flow_dir/common/scan.tcl

# Repair settings of the top that the make include names
if {[info exists ::env(TOP_REPAIR_HOOK)]} { source $::env(TOP_REPAIR_HOOK) }

set_placement_padding -masters $rules_padded_masters -left 1 -right 1
set_routing_layers -signal $signal_layers -clock $rules_clock_layers($design)

global_placement -density $place_density -timing_driven -routability_driven
stitch_scan_chains $block $scan_groups

# Every port meets one buffer before any logic or tile pin, in the channel beside it
buffer_ports -inputs -outputs

# Repair, with the scan nets in place
# The functional constraints hold scan_en and test_mode by case analysis, which keeps repair off their nets. Lift
# that for one round so that both get buffer trees of their own.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_scan_chains $block $scan_groups $results/scan_chains.txt

# Timing at the slow corner
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area >> $report
puts [exec tail -4 $report]

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/placed.v
