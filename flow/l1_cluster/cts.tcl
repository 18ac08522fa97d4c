# l1_cluster clock tree from the west pin to the tiles and the top's own registers, then repair at SS and FF

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(RULES_TCL)
source $flow_dir/common/clock.tcl
if {[info exists ::env(TOP_REPAIR_HOOK)]} { source $::env(TOP_REPAIR_HOOK) }

set_routing_layers -signal $signal_layers -clock $rules_clock_layers($design)
set_placement_padding -masters $rules_padded_masters -left 1 -right 1
set_wire_rc -clock -layer $clock_wire_layer

# Tree
# The tile's timing view carries its own tree (max_clock_tree_path), so the builder balances each tile
# pin against the top's registers with the tile's insertion delay counted in.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
report_cts -out_file $::env(REPORTS_DIR)/cts_tree.rpt

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# Tile clock pins within their window at every corner
proc tile_clock_pins {} {
    set pins {}
    foreach cell [get_cells -filter "ref_name == $::tile_master" *] { lappend pins [get_pins -of_objects $cell -filter "name == clk"] }
    return $pins
}

proc report_tile_clocks {corners channel} {
    set spreads {}
    foreach corner $corners {
        set times {}
        foreach pin [tile_clock_pins] {
            lassign [rising_arrival $pin $corner] early late
            lappend times [expr {($early + $late) / 2}]
        }
        set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
        puts $channel [format "clock clk %s tile pins: %s, spread %.1f" $corner \
            [join [lmap time $times { format %.1f $time }] " "] $spread]
        lappend spreads $spread
    }
    return $spreads
}

set report $::env(REPORTS_DIR)/cts_timing.rpt
set out [open $report w]
report_clock_arrivals clk $corners $out
report_tile_clocks $corners $out

# Each tile pin is brought to the top's mean register arrival less the tile's own tree, plus an
# offset. Extraction puts the top's registers, 10 to 15 buffers deep, 12 to 33 ps later than the
# builder's estimate and the tile pins about as much earlier or slightly later, so balance by the
# estimate left the tiles' registers early and cost some 13,000 hold buffers at the core ports.

# The tile's own tree: midway between the view's earliest and latest clock tree path at the sharpest
# clock edge of its tables
proc tile_tree_latency {lib_file} {
    set text [read [set file [open $lib_file]]]
    close $file
    set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(\S+\) \{\s*values\("([-0-9.]+)}
    set paths {}
    foreach kind {min max} {
        if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
            error "$lib_file has no ${kind}_clock_tree_path"
        }
        lappend paths $value
    }
    expr {([lindex $paths 0] + [lindex $paths 1]) / 2}
}

proc register_mean {corner} {
    set times [dict values [dict get [clock_arrivals clk $corner] $corner register]]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc pin_arrival {pin corner} {
    lassign [rising_arrival $pin $corner] early late
    expr {($early + $late) / 2}
}

set main_corner [lindex $corners 0]
set tile_lib [lsearch -inline -glob $::env(MACRO_LIBS_$main_corner) "*/${tile_master}_*.lib"]
set tile_latency [tile_tree_latency $tile_lib]
set target [expr {[register_mean $main_corner] - $tile_latency + $tile_clock_offset}]
set added 0
foreach pin [tile_clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    for {set count 0} {$count < $tile_clock_stages_max} {incr count} {
        if {$target - [pin_arrival $pin $main_corner] < $tile_clock_step / 2} break
        insert_buffer -buffer_cell $tile_clock_buffer -load_pins [list $pin] -location [list $x $y] \
            -buffer_name tile_clock_delay -net_name tile_clock_delay
        estimate_parasitics -placement
        incr added
    }
}

# Host port input registers to the tiles' register arrival
# The host budget counts from the block's mean clock arrival, which the tiles' registers set. The tree
# puts the host port's registers beside the root some 40 to 60 ps earlier, which the top alone does not
# see but the flat timing of the block does.
set host_target [expr {$target + $tile_latency}]
set host_nets {}
foreach pin [get_pins -of_objects [get_cells -of_objects [get_fanout -flat -endpoints_only \
        -from [get_ports -filter "direction == input" {host_req_*}]]] -filter "is_register_clock"] {
    set iterm [$block findITerm [get_full_name $pin]]
    dict lappend host_nets [[$iterm getNet] getName] [get_full_name $pin]
}
set host_added 0
dict for {net_name pins} $host_nets {
    set iterm [$block findITerm [lindex $pins 0]]
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    for {set count 0} {$count < $tile_clock_stages_max} {incr count} {
        set times [lmap pin $pins { pin_arrival [get_pins $pin] $main_corner }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$host_target - $mean < $tile_clock_step / 2} break
        insert_buffer -buffer_cell $tile_clock_buffer -load_pins [get_pins $pins] -location [list $x $y] \
            -buffer_name host_clock_delay -net_name host_clock_delay
        estimate_parasitics -placement
        incr host_added
    }
}

detailed_placement
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
puts $out [format "tile pins aimed at %.1f ps at %s (tile tree %.1f ps) with %d delay buffers" $target $main_corner $tile_latency $added]
puts $out [format "host port registers aimed at %.1f ps on %d clock nets with %d delay buffers" $host_target [dict size $host_nets] $host_added]
report_clock_arrivals clk $corners $out
set spreads [report_tile_clocks $corners $out]
close $out
puts [exec cat $report]
foreach corner $corners spread $spreads {
    if {$spread > $tile_clock_window} {
        error [format "tile clock pins spread over %.1f ps at %s, more than %s" $spread $corner $tile_clock_window]
    }
}

# Setup repair at both corners. Hold waits for extracted wires in the change round: the estimate here
# and the global routes put the top's registers 30 to 75 ps away from where extraction puts them, and
# with the core ports balanced to a few ps either error in that balance cost thousands of hold buffers.
repair_timing -setup
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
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
