# l1_tile clock tree, then setup and hold repair at the slow and fast corners

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(RULES_TCL)
source $flow_dir/common/clock.tcl

set_routing_layers -signal $signal_layers -clock $rules_clock_layers($design)
set_placement_padding -masters $rules_padded_masters -left 1 -right 1

# Clock wires are estimated on the trunk layer. The platform's value is three times its resistance.
set_wire_rc -clock -layer $clock_wire_layer

# Tree
# Each SRAM clock pin sits behind its own bank gate, so the tree builder takes it as a gated branch and
# balances it against the registers instead of putting the SRAMs on a macro tree of their own. The
# check below holds the SRAM arrivals to the register spread.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew {*}$clock_tree_options
report_cts -out_file $::env(REPORTS_DIR)/cts_tree.rpt

# Port budgets follow the tree, counted once its wires are estimated
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

set arrivals [report_clock_arrivals clk $corners]
foreach corner $corners {
    set registers [dict values [dict get $arrivals $corner register]]
    set earliest [tcl::mathfunc::min {*}$registers]
    set latest [tcl::mathfunc::max {*}$registers]
    dict for {pin time} [dict get $arrivals $corner macro] {
        if {$time < $earliest - $clock_max_skew / 2 || $time > $latest + $clock_max_skew / 2} {
            error [format "%s: clock at %.1f ps at %s, outside the registers' %.1f to %.1f" $pin $time $corner $earliest $latest]
        }
    }
}

# Repair at both corners. Hold repair may size cells on setup paths, so setup gets the last word.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/cts_timing.rpt
set out [open $report w]
report_clock_arrivals clk $corners $out
close $out
foreach corner $corners {
    report_clock_skew -scenes $corner -digits 1 >> $report
    report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1 >> $report
}
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
puts [exec grep -E "^clock|^wns|^tns|^worst|^Design" $report]

write_db $results/cts.odb
write_def $results/cts.def
