# l1_cluster release 1.3: the recovered block of release 1.2 with the tile of release 1.3. Ports, pins, outline,
# tile places and the top's clock tree stay; the top's own cells change only where the new tile's timing needs it.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(RULES_TCL)
source $flow_dir/common/clock.tcl
source $flow_dir/common/eco.tcl
if {[info exists ::env(TOP_REPAIR_HOOK)]} { source $::env(TOP_REPAIR_HOOK) }

set_routing_layers -signal $signal_layers -clock $rules_clock_layers($design)
set_placement_padding -masters $rules_padded_masters -left 1 -right 1
if {[info exists ::env(ROUTE_HOOK)]} { source $::env(ROUTE_HOOK) }

# Settings of this stage alone: up to three change rounds, and the hold margin of their repair (ps), just under
# zero so that only failing endpoints are repaired
set gated_rounds 3
set gated_hold_margin -0.001

set reports [file normalize $::env(REPORTS_DIR)]
set report $reports/gated_timing.rpt

# Host and core ports repaired for hold with the offset of the change round: inputs as if they arrived that much
# earlier, as in release 1.1, and outputs as if they were captured that much later. With the tile of release 1.3
# the flat check reads output hold 3.3 to 7.7 ps below these views on the core response outputs within 10 ps of
# their limit, whose tile registers sit behind a clock gate 33 ps before the whole block's mean: the flat check's
# reference register is a tile register that shares less of the tree with them, so less pessimism comes back
# (run gt6, FF). Without the offset 34 outputs missed hold in the flat check by up to 5.5 ps (run gt6). With it the
# repair mends 14 endpoints with 36 buffers (run gt7), where gt4's 55 ps offset, read from the other timer's
# convention for the reference pin, had padded 2,255.
proc hold_inputs_early {} {
    global port_hold_offset
    set inputs [get_ports -filter "direction == input" {core_* host_*}]
    set_input_delay -min [expr {-$port_hold_offset}] {*}[at_mean_arrival clk] $inputs
    set outputs [get_ports -filter "direction == output" {core_* host_*}]
    set_output_delay -min [expr {-$port_hold_offset}] {*}[at_mean_arrival clk] $outputs
}

# Timing of the start with the new tile's views
read_routed_parasitics $results/gated_start.spef
hold_inputs_early
set before [eco_figures]
set out [open $report w]
report_clock_arrivals clk $corners $out
write_eco_figures $out "start with the new tile" $before
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_eco_figures stdout "start with the new tile" $before
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 >> $report
}

# Change rounds, only where something misses, each on the extracted wires of the one before. Hold is repaired
# only where it fails: with any margin at or above zero the repair also pads every endpoint that meets hold
# narrowly, which took 3,853 buffers on a start that met hold by 7.4 ps at every endpoint (run gt1).
for {set round 1} {$round <= $gated_rounds} {incr round} {
    if {$round > 1} {
        read_routed_parasitics $results/gated_round$round.spef
        hold_inputs_early
        set before [eco_figures]
        write_eco_figures stdout "before round $round" $before
    }
    lassign $before setup hold limits
    if {$setup < 0 || $hold < 0 || $limits > 0} {
        eco_round $block $reports $fill_cells $gated_hold_margin
    } else {
        puts "change round: nothing to repair"
        break
    }
}

write_db $results/gated.odb
write_def $results/gated.def
write_verilog $results/gated.v

# Timing after the change
read_routed_parasitics $results/gated.spef
hold_inputs_early
set after [eco_figures]
set out [open $report a]
puts $out ""
report_clock_arrivals clk $corners $out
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
