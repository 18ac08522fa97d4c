# l1_tile change round on the routed database: the last setup, hold and slew repairs, rerouted in place

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(RULES_TCL)
source $flow_dir/common/clock.tcl
source $flow_dir/common/eco.tcl

set_routing_layers -signal $signal_layers -clock $rules_clock_layers($design)
set_placement_padding -masters $rules_padded_masters -left 1 -right 1

# Router settings of this stage that the make include names
if {[info exists ::env(ROUTE_HOOK)]} { source $::env(ROUTE_HOOK) }

set reports [file normalize $::env(REPORTS_DIR)]
set report $reports/eco_timing.rpt

# Timing of the routed tile
read_routed_parasitics $results/eco_start.spef
set before [eco_figures]
set out [open $report w]
report_clock_arrivals clk $corners $out
write_eco_figures $out "routed" $before
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_eco_figures stdout "routed" $before

# Change round, only where something misses. With eco_rebuild_hold set, every hold buffer of the earlier stages goes
# first, and the hold repair on the extracted wires puts back those that are needed.
set stale {}
if {$eco_rebuild_hold} {
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} { lappend stale [$inst getName] }
    }
}

# Clock branches that end late
# The tree builder hangs each gate on a leaf net of the main tree, builds the gated branch below it, and pads the
# free registers to match its estimate of those branches. On the extracted wires some branches then end 50 ps after
# the registers' mean, and registers at the tile's ports with them, whose budgets count from that mean. A clock
# buffer or gate whose branch ends more than eco_branch_advance ps after the mean moves up to the input net of the
# buffer that drives it, where its earliest register stays within eco_branch_advance ps before the mean.
proc clock_branch_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match BUF* $name] || [string match ICG* $name]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend sinks {*}[clock_branch_sinks [$out getNet]] }
            }
        } else {
            lappend sinks "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match BUF* [[$inst getMaster] getName]] ? "A" : "CLK"}]]
}

proc clock_output {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc mid_arrival {inst iterm corner} {
    lassign [rising_arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $corner] early late
    return [expr {($early + $late) / 2}]
}

proc late_branches {block corners threshold} {
    set advances {}
    set corner [lindex $corners 0]
    set found [clock_arrivals clk $corner]
    set arrivals [dict merge [dict get $found $corner register] [dict get $found $corner macro]]
    set times [dict values [dict get $found $corner register]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    set branches {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {!([string match ICG* $master] || [string match BUF* $master])} continue
        set output [clock_output $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        set driver [clock_driver [[clock_input $inst] getNet]]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set times {}
        foreach sink [clock_branch_sinks [$output getNet]] {
            if {[dict exists $arrivals $sink]} { lappend times [dict get $arrivals $sink] }
        }
        if {![llength $times]} continue
        set step [expr {[mid_arrival $driver [clock_output $driver] $corner] - [mid_arrival $driver [clock_input $driver] $corner]}]
        lappend branches [list [mid_arrival $inst [clock_input $inst] $corner] $inst $driver \
            [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times] $step]
    }

    # Deepest first. A branch that moves leaves the branch above it, which then stays where it is, so no two moves
    # add up.
    set above_moved {}
    foreach branch [lsort -real -decreasing -index 0 $branches] {
        lassign $branch arrival inst driver latest earliest step
        if {[dict exists $above_moved [$inst getName]]} continue
        if {$latest - $mean <= $threshold || $earliest - $step < $mean - $threshold} continue
        set upper [[clock_input $driver] getNet]
        # A gate's output is no place for it: gates keep their size, and a gate that drove one buffer would then
        # drive the spread loads of a level (run g17). The gate itself may move up instead.
        set top [clock_driver $upper]
        if {$top eq "" || [string match ICG* [[$top getMaster] getName]]} continue
        set above $driver
        while {$above ne "" && ([string match BUF* [[$above getMaster] getName]] || [string match ICG* [[$above getMaster] getName]])} {
            dict set above_moved [$above getName] 1
            set above [clock_driver [[clock_input $above] getNet]]
        }
        lappend advances [list $inst $upper]
        puts [format "clock branch %s: ends at %.1f ps, %.1f ps after the mean; moves up past %s (%.1f ps) to %s" \
            [$inst getName] $latest [expr {$latest - $mean}] [$driver getName] $step [$upper getName]]
    }
    puts "clock branches moved up: [llength $advances]"
    return $advances
}
# Registers that start an output path within setup_margin of its budget move up past the clock buffer that drives
# them, since the port's budget counts from the registers' mean arrival; each move brings the register's clock one
# buffer earlier. A register behind a clock gate stays behind it.
proc late_port_registers {block margin} {
    set moves {}
    set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $margin]
    foreach path $paths {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {![llength $cell]} continue
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [dict exists $moves [$inst getName]]} continue
        set driver [clock_driver [[clock_input $inst] getNet]]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set upper [[clock_input $driver] getNet]
        set top [clock_driver $upper]
        if {$top eq "" || [string match ICG* [[$top getMaster] getName]]} continue
        dict set moves [$inst getName] [list $inst $upper]
        puts [format "port register %s: slack %.1f ps at %s; moves up past %s to %s" [$inst getName] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]] [$driver getName] [$upper getName]]
    }
    puts "port registers moved up: [dict size $moves]"
    return [dict values $moves]
}

# The moves, and the clock buffers that they leave without a load
set branch_edits {
    set emptied {}
    foreach advance $advances {
        lassign $advance inst upper
        set pin [clock_input $inst]
        lappend emptied [clock_driver [$pin getNet]]
        $pin disconnect
        $pin connect $upper
    }
    foreach driver [lsort -unique $emptied] {
        set net [[clock_output $driver] getNet]
        if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]} continue
        puts "clock buffer [$driver getName] has no load left and goes"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

# One round, or more with eco_rounds, each on the extracted wires of the one before
for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {$round > 1} {
        read_routed_parasitics $results/eco_round$round.spef
        set before [eco_figures]
        write_eco_figures stdout "before round $round" $before
        set stale {}
    }
    # Clock moves only in the first eco_move_rounds rounds; the rounds after them repair timing on the tree as it stands
    set advances {}
    if {$round <= $eco_move_rounds} {
        if {$eco_branch_advance > 0} { set advances [late_branches $block $corners $eco_branch_advance] }
        if {$eco_port_advance} { lappend advances {*}[late_port_registers $block $setup_margin] }
    }
    lassign $before setup hold limits
    if {$setup < 0 || $hold < $hold_margin || $limits > 0 || [llength $stale] || [llength $advances]} {
        eco_round $block $reports $fill_cells $hold_margin $stale [expr {[llength $advances] ? $branch_edits : ""}]
    } else {
        puts "change round: nothing to repair"
        break
    }
}

write_db $results/eco.odb
write_def $results/eco.def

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
    report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1 >> $report
}
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
write_eco_figures stdout "after the change" $after
