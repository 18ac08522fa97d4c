# l1_cluster change round on the routed database: the last setup, hold and slew repairs, rerouted in place

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(RULES_TCL)
source $flow_dir/common/clock.tcl
source $flow_dir/common/eco.tcl
if {[info exists ::env(TOP_REPAIR_HOOK)]} { source $::env(TOP_REPAIR_HOOK) }

set_routing_layers -signal $signal_layers -clock $rules_clock_layers($design)
set_placement_padding -masters $rules_padded_masters -left 1 -right 1

# Router settings of this stage that the make include names
if {[info exists ::env(ROUTE_HOOK)]} { source $::env(ROUTE_HOOK) }

set reports [file normalize $::env(REPORTS_DIR)]
set report $reports/eco_timing.rpt

# Timing of the routed top
read_routed_parasitics $results/eco_start.spef
set before [eco_figures]
set out [open $report w]
report_clock_arrivals clk $corners $out
write_eco_figures $out "routed" $before
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_eco_figures stdout "routed" $before

# Change round, only where something misses
# Hold buffers of the earlier stages were sized on estimated wires and clocks. In run c12 four of them,
# 149 ps at SS, sat on a host input path that then missed setup by 1.1 ps with 60 ps of hold slack
# left at FF. They all go, and the hold repair on extracted wires puts back those that are needed.
set stale {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} { lappend stale [$inst getName] }
}
lassign $before setup hold limits
if {$setup < 0 || $hold < $hold_margin || $limits > 0 || [llength $stale]} {
    eco_round $block $reports $fill_cells $hold_margin $stale
} else {
    puts "change round: nothing to repair"
}

write_db $results/eco.odb
write_def $results/eco.def
write_verilog $results/eco.v

# Timing after the change
read_routed_parasitics $results/eco.spef
set after [eco_figures]
set out [open $report a]
puts $out ""
report_clock_arrivals clk $corners $out
write_eco_figures $out "routed" $before
write_eco_figures $out "after the change" $after
close $out
foreach corner $corners {
    report_clock_skew -scenes $corner -digits 1 >> $report
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1 >> $report
}
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
write_eco_figures stdout "after the change" $after
