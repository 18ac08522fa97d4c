# Power recovery on a routed database

# Worst setup and hold slack at each corner (ps), and the endpoints within the given distance of their limit
proc slack_table {corners near} {
    set table {}
    foreach corner $corners {
        foreach {kind delay} {setup max hold min} {
            with_output_to_variable text {
                report_checks -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1 -format end
            }
            set slacks [regexp -all -inline -line {(-?[\d.]+) \((?:MET|VIOLATED)\)$} $text]
            if {![llength $slacks]} { error "recover: no $kind path at $corner" }
            set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
            with_output_to_variable text {
                report_checks -path_delay $delay -scenes $corner -slack_max $near -group_path_count 1000000 \
                    -endpoint_path_count 1 -format end
            }
            set ends [regexp -all -line {\((MET|VIOLATED)\)$} $text]
            dict set table $corner $kind [list $worst $ends]
        }
    }
    return $table
}

proc write_slack_table {channel title table near} {
    puts $channel "$title: worst slack (ps) and endpoints within $near ps of their limit"
    dict for {corner kinds} $table {
        lassign [dict get $kinds setup] setup setup_ends
        lassign [dict get $kinds hold] hold hold_ends
        puts $channel [format "  %s setup %7.2f %5d   hold %7.2f %5d" $corner $setup $setup_ends $hold $hold_ends]
    }
}

# Cells that keep their master. Registers, clock gates, macros and every cell on a clock net keep the tree and
# its arrivals. A net whose setup or hold slack lies within the guard keeps every cell on it, so that no path
# near a limit changes at all. With port_paths, the nets of the port paths are kept whole too, in every mode:
# a tile's port paths count twice, inside the tile and across the hierarchy, where the tile cannot see them.
proc held_cells {block setup_guard hold_guard port_paths} {
    set held {}
    set nets {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL|TAP|FILL|DECAP|TIE)} [$master getName]]} {
            dict set held [$inst getName] 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { dict set held [$inst getName] 1 }
        }
    }

    if {$port_paths} {
        set inputs [lmap port [all_inputs] { expr {[get_full_name $port] eq "clk" ? [continue] : $port} }]
        set port_cells [concat [get_fanout -flat -only_cells -trace_arcs all -from $inputs] \
            [get_fanin -flat -only_cells -trace_arcs all -to [all_outputs]]]
        foreach cell $port_cells {
            if {[get_full_name $cell] eq ""} continue
            foreach pin [get_pins -quiet -of_objects $cell] {
                dict set nets [get_full_name [get_nets -quiet -of_objects $pin]] port
            }
        }
    }

    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [get_pins -quiet [$iterm getName /]]
            if {![llength $pin]} continue
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            if {($setup ne "" && $setup < $setup_guard) || ($hold ne "" && $hold < $hold_guard)} {
                dict set nets [$net getName] slack
            }
        }
    }

    # So are the nets of the whole fan-in cone of each net near a limit: the timer gives a gate's output the worst
    # slew of all its inputs, so a changed cell anywhere in the cone moves the path.
    set drivers {}
    dict for {name why} $nets {
        if {$why ne "slack"} continue
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers {*}[get_pins -quiet [$iterm getName /]] }
        }
    }
    if {[llength $drivers]} {
        foreach cell [get_fanin -flat -only_cells -to $drivers] {
            if {[get_full_name $cell] eq ""} continue
            foreach pin [get_pins -quiet -of_objects $cell] {
                set net [get_full_name [get_nets -quiet -of_objects $pin]]
                if {$net ne "" && ![dict exists $nets $net]} { dict set nets $net feed }
            }
        }
    }

    set counts {port 0 slack 0 feed 0}
    dict for {name why} $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        dict incr counts $why
        foreach iterm [$net getITerms] { dict set held [[$iterm getInst] getName] 1 }
    }
    puts [format "recover: %d cells held (%d nets of port paths, %d nets near a limit and %d of their fan-in cones)" \
        [dict size $held] [dict get $counts port] [dict get $counts slack] [dict get $counts feed]]
    return [dict keys $held]
}

# Cells whose master changed, with the old and new master
proc changed_cells {block masters} {
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $name]} {
            dict set changed $name [list "" $master]
        } elseif {[dict get $masters $name] ne $master} {
            dict set changed $name [list [dict get $masters $name] $master]
        }
    }
    dict for {name master} $masters {
        if {[$block findInst $name] eq "NULL"} { dict set changed $name [list $master ""] }
    }
    return $changed
}

# Worst setup slack over a cell's pins, at every loaded corner
proc cell_setup_slack {cell} {
    set worst ""
    foreach pin [get_pins -quiet -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

# Each cell that is not held takes the regular threshold voltage where its paths keep the margin afterwards. A
# cell that the functional mode does not time, such as the test logic, keeps its master. The flavours share every
# footprint, so no wire moves.
proc swap_threshold {block held margin} {
    set db [ord::get_db]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $held $name]} continue
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> stem flavour]} continue
        if {[$db findMaster ${stem}R] eq "NULL"} continue
        lappend candidates [list $name [[$inst getMaster] getName] ${stem}R]
    }
    set swapped 0
    foreach candidate $candidates {
        lassign $candidate name old new
        set cell [get_cells $name]
        set before [cell_setup_slack $cell]
        if {$before eq "" || $before < $margin} continue
        replace_cell $cell $new
        set after [cell_setup_slack $cell]
        if {$after ne "" && $after < $margin} {
            replace_cell $cell $old
        } else {
            incr swapped
        }
    }
    puts "recover: $swapped of [llength $candidates] cells take the regular threshold voltage"
}

# Worst setup slack between registers at each corner, which sets the minimum period of the level's timing view
proc register_setup_worst {corners} {
    set table {}
    foreach corner $corners {
        with_output_to_variable text {
            report_checks -path_delay max -scenes $corner -from [all_registers -clock_pins] \
                -to [all_registers -data_pins] -group_path_count 1 -endpoint_path_count 1 -format end
        }
        set slacks [lmap {line slack} [regexp -all -inline -line {(-?[\d.]+) \((?:MET|VIOLATED)\)$} $text] { set slack }]
        if {![llength $slacks]} { error "recover: no path between registers at $corner" }
        dict set table $corner [tcl::mathfunc::min {*}$slacks]
    }
    return $table
}

# Cells on the paths between registers whose setup slack at one corner lies under the limit
proc register_cells_below {corner limit} {
    with_output_to_variable text {
        report_checks -path_delay max -scenes $corner -from [all_registers -clock_pins] -to [all_registers -data_pins] \
            -slack_max $limit -group_path_count 100000 -endpoint_path_count 1 -format full
    }
    set cells {}
    foreach {line name} [regexp -all -inline -line {^\s+-?[\d.]+\s+-?[\d.]+ [v^] (\S+)/\S+ \(} $text] { dict set cells $name 1 }
    return $cells
}

proc read_parasitics {corners spef} {
    foreach corner $corners { read_spef -corner $corner $spef }
}

# Changed cells whose new master has another width or none, with their old master
proc reshaped_cells {changed} {
    set db [ord::get_db]
    set reshaped {}
    dict for {name masters} $changed {
        lassign $masters old new
        if {$old eq "" || $new eq "" || [[$db findMaster $old] getWidth] != [[$db findMaster $new] getWidth]} {
            dict set reshaped $name $old
        }
    }
    return $reshaped
}

# Cells on the paths, clock paths included, whose slack at one corner lies under the limit
proc cells_below {corner delay limit} {
    with_output_to_variable text {
        report_checks -path_delay $delay -scenes $corner -slack_max $limit -group_path_count 100000 \
            -endpoint_path_count 1 -format full_clock_expanded
    }
    set cells {}
    foreach {line name} [regexp -all -inline -line {^\s+-?[\d.]+\s+-?[\d.]+ [v^] (\S+)/\S+ \(} $text] { dict set cells $name 1 }
    return $cells
}

# Changed cells with a pin whose setup or hold slack on the extracted wires lies under the given limits
proc cells_to_restore {changed setup_limit hold_limit} {
    set restore {}
    dict for {name masters} $changed {
        if {[lindex $masters 0] eq "" || [lindex $masters 1] eq ""} continue
        foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            if {($setup ne "" && $setup < $setup_limit) || ($hold ne "" && $hold < $hold_limit)} {
                dict set restore $name [lindex $masters 0]
                break
            }
        }
    }
    return $restore
}

# Cells that drive a pin over its slew or capacitance limit: the pin's own cell for an output, else its net's driver
proc limit_drivers {} {
    with_output_to_variable found { report_check_types -max_slew -max_capacitance -violators }
    set names {}
    foreach line [split $found "\n"] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        if {[get_property $pin direction] ne "output"} {
            set pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        }
        foreach driver $pin { lappend names [get_full_name [get_cells -of_objects $driver]] }
    }
    return [lsort -unique $names]
}

# The whole recovery of one level on its routed database: timing before, the recovery, the rounds that take back
# changes near a limit, and timing after. The level's stage script sets the margins and guards.
proc recover_level {title} {
    global block corners results reports report near_limit recover_setup_margin recover_setup_guard \
        recover_hold_guard restore_setup_limit restore_hold_limit recover_port_paths

    # The router's own extraction, from which the level's timing views are written. No wire moves, so it stays
    # valid throughout.
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $results/recover_router.spef
    read_parasitics $corners $results/recover_router.spef
    read_sdc $::env(SDC_FILE)
    set view_internal [register_setup_worst $corners]

    # Timing of the start database, on the parasitics of its hand-off views. Sign-off extracts as these were
    # extracted, and the router's own extraction read up to 14 ps more setup slack on the top's paths between
    # tiles. The constraints are read again, since the port budgets count from the mean clock arrival on them.
    read_parasitics $corners $::env(RECOVER_SPEF)
    read_sdc $::env(SDC_FILE)
    set before [slack_table $corners $near_limit]
    set out [open $report w]
    write_slack_table $out $title $before $near_limit
    report_clock_arrivals clk $corners $out
    close $out
    write_slack_table stdout $title $before $near_limit

    # Recovery by threshold voltage, so that no wire moves. Clock arrivals then stay exactly as they were, and with
    # them the port budgets, which count from the mean arrival.
    set held {}
    foreach name [held_cells $block $recover_setup_guard $recover_hold_guard $recover_port_paths] { dict set held $name 1 }
    set start_masters [cell_masters $block]

    # The paths between registers keep their worst slack too, and with it the minimum period of the timing view,
    # which the level above checks
    set internal [tcl::mathfunc::min {*}[dict values [register_setup_worst $corners]]]
    set margin [expr {max($recover_setup_margin, $internal)}]
    puts [format "recover: worst slack between registers %.2f ps, so every changed path keeps %.2f ps" $internal $margin]
    swap_threshold $block $held $margin

    # Changes on paths near a limit, or below the start's worst slack of their corner and check, go back
    for {set round 1} {1} {incr round} {
        set changed [changed_cells $block $start_masters]
        set restore [cells_to_restore $changed $restore_setup_limit $restore_hold_limit]
        dict for {corner kinds} $before {
            foreach {kind delay} {setup max hold min} {
                set limit [expr {[lindex [dict get $kinds $kind] 0] - 0.01}]
                dict for {name _} [cells_below $corner $delay $limit] {
                    if {[dict exists $changed $name] && [lindex [dict get $changed $name] 0] ne ""} {
                        dict set restore $name [lindex [dict get $changed $name] 0]
                    }
                }
            }
        }
        # and those between registers below the start's worst in the extraction of the timing views
        read_parasitics $corners $results/recover_router.spef
        dict for {corner worst} $view_internal {
            dict for {name _} [register_cells_below $corner [expr {$worst - 0.01}]] {
                if {[dict exists $changed $name] && [lindex [dict get $changed $name] 0] ne ""} {
                    dict set restore $name [lindex [dict get $changed $name] 0]
                }
            }
        }
        read_parasitics $corners $::env(RECOVER_SPEF)
        # and the drivers of pins over a slew or load limit, since the regular threshold voltage drives more weakly
        foreach name [limit_drivers] {
            if {[dict exists $changed $name] && [lindex [dict get $changed $name] 0] ne ""} {
                dict set restore $name [lindex [dict get $changed $name] 0]
            }
        }
        puts "recover: round $round, [dict size $restore] cells go back to their masters"
        if {![dict size $restore]} break
        if {$round > 3} { error "recover: [dict size $restore] cells still near a limit after three rounds" }
        dict for {name master} $restore { replace_cell [get_cells $name] $master }
    }
    set changed [changed_cells $block $start_masters]
    set reshaped [reshaped_cells $changed]
    if {[dict size $reshaped]} { error "recover: [dict size $reshaped] changes alter a footprint" }

    write_db $results/recover.odb
    write_def $results/recover.def
    write_verilog $results/recover.v

    # What changed, for the record
    set out [open $reports/recover_changes.txt w]
    puts $out "changed [dict size $changed]"
    dict for {name masters} $changed { puts $out "  $name [join $masters { -> }]" }
    close $out

    # Timing after the recovery
    set after [slack_table $corners $near_limit]
    set out [open $report a]
    write_slack_table $out "after recovery" $after $near_limit
    report_clock_arrivals clk $corners $out
    close $out
    foreach corner $corners {
        report_checks -path_delay max -scenes $corner -group_path_count 3 -digits 1 >> $report
        report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 1 >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
    write_slack_table stdout "after recovery" $after $near_limit
}
