# Scan flops in place of plain ones, and chains stitched by location

# Plain flop family and its scan twin of the same drive and polarity
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

proc scan_twin {master} {
    global scan_twins
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_.*)$} $master -> family flavour]} { return "" }
    if {![dict exists $scan_twins $family]} { return "" }
    return "[dict get $scan_twins $family]$flavour"
}

# Replace every plain flop with its scan twin under the same name. SE goes to scan_en, and SI
# stays open until the chains are stitched.
proc swap_scan_flops {block} {
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        set twin [scan_twin $name]
        if {$twin eq ""} {
            if {[string match DFF* $name]} { error "[$inst getName]: $name has no scan twin" }
            continue
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
        dict for {pin net} $connections { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped"
    return $swapped
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port that clocks a pin, through buffers, inverters and clock gates
proc clock_root {block iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach pin {CLK A} {
            set found [$driver findITerm $pin]
            if {$found ne "NULL" && $found ne ""} { set next $found; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

# A chain must not end on the first stage of a synchroniser, or the crossing check takes the scan
# output as a second reader of it. Move the nearest flop that is allowed there to the end.
proc keep_off_chain_end {members} {
    global chain_end_avoid
    if {![info exists chain_end_avoid]} { return $members }
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $members $index] getName]
        set avoid 0
        foreach pattern $chain_end_avoid { if {[string match $pattern $name]} { set avoid 1 } }
        if {!$avoid} break
    }
    if {$index < 0} { error "every flop of a chain is a synchroniser's first stage" }
    set last [lindex $members $index]
    return [concat [lreplace $members $index $index] [list $last]]
}

# groups: {clock {chain ...}} pairs. The scan flops of each clock are cut into its chains, of equal
# length, by vertical strips from west to east. Each strip is ordered up its western half and down its
# eastern half, so that a chain starts and ends near the tile's inner edge where its ports are.
# Returns the chains as lists of instance names.
proc stitch_scan_chains {block groups} {
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set root [clock_root $block [$inst findITerm CLK]]
        if {![dict exists $groups $root]} { error "scan flop [$inst getName] is clocked from '$root', which has no chains" }
        dict lappend domains $root [list {*}[inst_centre $inst] $inst]
    }

    set result {}
    dict for {clock indices} $groups {
        if {![dict exists $domains $clock]} { error "no scan flops on $clock" }
        set flops [lsort -integer -index 0 [dict get $domains $clock]]
        set total [llength $flops]
        set count [llength $indices]
        if {$total < 2 * $count} { error "only $total scan flops on $clock for $count chains" }
        set start 0
        foreach chain $indices part [lsearch -all $indices *] {
            set end [expr {($part + 1) * $total / $count}]
            set strip [lrange $flops $start [expr {$end - 1}]]
            set start $end
            set half [expr {[llength $strip] / 2}]
            set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
            set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
            set members [lmap entry [concat $up $down] { lindex $entry 2 }]
            set members [keep_off_chain_end $members]

            set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set position 0
            foreach inst $members {
                set si [$inst findITerm SI]
                if {[$si getNet] ne "NULL"} { $si disconnect }
                $si connect $previous
                set q [$inst findITerm QN]
                set previous [$q getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
                    $q connect $previous
                }
                incr position
            }
            drive_scan_output $block "scan_out\[$chain\]" $previous
            lappend result $members
            puts "scan: chain $chain on $clock, $position flops"
        }
    }
    return $result
}

# The RTL ties the scan outputs low. Hand the port buffer's input, or the port itself, to the chain's
# last flop and drop the tie cell once nothing reads it.
proc drive_scan_output {block port net} {
    set port_net [[$block findBTerm $port] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [llength [$driver getITerms]] > 0 && ![string match TIE* [[$driver getMaster] getName]]} {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { error "$port is driven by [$driver getName], which is no buffer" }
        set input [lindex $inputs 0]
        set old [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set old $port_net
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] { if {[$iterm isOutputSignal]} { $iterm disconnect } }
        }
        [$block findBTerm $port] disconnect
        [$block findBTerm $port] connect $net
    }
    remove_dead_ties $old
}

proc remove_dead_ties {net} {
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}

# Loads of a net, seen through buffers and inverters: {kind object inversions} triples, kind iterm or port
proc scan_loads {net} {
    set found {}
    set todo [list $net 0]
    set visited {}
    while {[llength $todo]} {
        set todo [lassign $todo net parity]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master kind]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend todo [$output getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]
                    }
                }
            } else {
                lappend found iterm $iterm $parity
            }
        }
        foreach bterm [$net getBTerms] { lappend found port $bterm $parity }
    }
    return $found
}

# List the chains as the netlist has them after repair, with the polarity that reaches each SI
# relative to scan_in: repair may put an inverter between two stages.
proc write_scan_chains {block groups listing} {
    set out [open $listing w]
    puts $out "# chain position instance inverted; inverted is 1 where SI sees scan_in inverted"
    dict for {clock indices} $groups {
        foreach chain $indices {
            set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set parity 0
            set position 0
            while 1 {
                set next {}
                foreach {kind sink inversions} [scan_loads $net] {
                    if {$kind eq "iterm" && [[$sink getMTerm] getName] eq "SI"} {
                        lappend next [$sink getInst] [expr {($parity + $inversions) % 2}]
                    } elseif {$kind eq "port" && [$sink getName] eq "scan_out\[$chain\]"} {
                        puts $out "$chain out scan_out\[$chain\] [expr {($parity + $inversions) % 2}]"
                        set next done
                    }
                }
                if {$next eq "done"} break
                if {[llength $next] != 2} { error "scan chain $chain forks or ends after $position flops" }
                lassign $next inst parity
                puts $out "$chain $position [$inst getName] $parity"
                set parity [expr {1 - $parity}]
                set net [[$inst findITerm QN] getNet]
                incr position
            }
        }
    }
    close $out
}
