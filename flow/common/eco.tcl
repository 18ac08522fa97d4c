# Change round on a routed database, steps shared by both levels

# Extracted parasitics at every loaded corner, then the constraints again, since port budgets count
# from the mean clock arrival on these wires. The kit has one set of extraction rules.
proc read_routed_parasitics {spef} {
    global corners
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    if {[llength $corners] > 1} {
        foreach corner $corners { read_spef -corner $corner $spef }
    } else {
        read_spef $spef
    }
    read_sdc $::env(SDC_FILE)
}

# Setup and hold slack, and the count of slew, capacitance and fanout violators
proc eco_figures {} {
    with_output_to_variable setup { report_worst_slack -max -digits 1 }
    with_output_to_variable hold { report_worst_slack -min -digits 1 }
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    return [list [lindex $setup end] [lindex $hold end] [regexp -all {\(VIOLATED\)} $limits]]
}

proc write_eco_figures {channel title figures} {
    lassign $figures setup hold limits
    puts $channel [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew, load or fanout violators" $title $setup $hold $limits]
}

# Masters of all cells, to tell the new and resized ones after the repairs
proc cell_masters {block} {
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    return $masters
}

# Legalize with every cell that the repairs left alone locked, so that only new and resized cells
# move and the routes of the others stay as they are.
proc legalize_changed {block masters} {
    set locked {}
    set changed 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            incr changed
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    return $changed
}

# The change itself: repairs on the routed wires, legalization, incremental global route, fill and
# detailed route of what changed. Stops if the route leaves violations or antennas. Buffers named in
# stale_buffers are taken out first, and the script in edits runs before the repairs.
proc eco_round {block reports fill_cells hold_margin {stale_buffers {}} {edits {}}} {
    remove_fillers
    set masters [cell_masters $block]
    global_route -start_incremental
    if {[llength $stale_buffers]} {
        remove_buffers {*}$stale_buffers
        puts "change round: [llength $stale_buffers] buffers taken out"
    }
    if {$edits ne ""} { uplevel #0 $edits }
    # scan_en and test_mode are held by case analysis, which would keep the design repair off their trees
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    global setup_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    repair_timing -setup -setup_margin $setup_margin
    set changed [legalize_changed $block $masters]
    check_placement -verbose
    global_route -end_incremental
    puts "change round: $changed new or resized cells"

    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    set markers [detailed_route_num_drvs]
    # The router moves the wires that it finds in place only to make way for the changed nets. Where that leaves
    # violations, every signal net is routed anew on its global route; clock wires stay.
    if {$markers} {
        set nets [lmap net [$block getNets] { expr {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" ? $net : [continue]} }]
        puts "change round: $markers routing violations; the [llength $nets] signal nets are routed anew"
        foreach net $nets { odb::dbWire_destroy [$net getWire] }
        detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
        set markers [detailed_route_num_drvs]
    }
    if {$markers} {
        # The database as the router left it, to find the cause
        write_db $::env(RESULTS_DIR)/eco_failed.odb
        error "$markers routing violations left after the change round"
    }
    set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
    if {$antennas} { error "$antennas antenna faults after the change round" }
    return $changed
}
