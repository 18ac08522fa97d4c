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

# Host and core inputs held early by the offset of the whole block's mean clock arrival
proc hold_inputs_early {} {
    global port_hold_offset
    set inputs [get_ports -filter "direction == input" {core_* host_*}]
    set_input_delay -min [expr {-$port_hold_offset}] {*}[at_mean_arrival clk] $inputs
}

# Timing of the routed top
read_routed_parasitics $results/eco_start.spef
hold_inputs_early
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

# Tile clock pins that the route left late
# The tree stage balances the tile pins on estimated wires. In run c13 the trunk to the two east tiles
# came out 35 ps later than the others once extracted, which put the block's latest register at 606 ps
# (limit 590) and its skew at 103 ps (limit 100). Where a pin ends later than the median of the eight by
# more than half the delay of the delay buffer that drives it, that buffer comes out.
set main_corner [lindex $corners 0]
set tile_pins {}
foreach cell [get_cells -filter "ref_name == $tile_master" *] {
    set pin [get_pins -of_objects $cell -filter "name == clk"]
    lassign [rising_arrival $pin $main_corner] early late
    dict set tile_pins [get_full_name $cell] [list $pin [expr {($early + $late) / 2}]]
}
set times [lsort -real [lmap entry [dict values $tile_pins] { lindex $entry 1 }]]
set median [expr {([lindex $times [expr {([llength $times] - 1) / 2}]] + [lindex $times [expr {[llength $times] / 2}]]) / 2}]
dict for {name entry} $tile_pins {
    lassign $entry pin time
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {![string match tile_clock_delay* [get_full_name $driver]]} continue
    lassign [rising_arrival [get_pins -of_objects $driver -filter "direction == input"] $main_corner] early late
    set delay [expr {$time - ($early + $late) / 2}]
    if {$time - $median > $delay / 2} {
        lappend stale [get_full_name $driver]
        puts [format "tile pin %s/clk at %.1f ps, median %.1f ps: %s comes out (%.1f ps)" $name $time $median \
            [get_full_name $driver] $delay]
    }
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
hold_inputs_early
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
