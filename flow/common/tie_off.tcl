# Test-mode tie-off of release 1.4, on a routed database

# Every gate input that test_mode reaches through buffers and inverters, except on cells that match one of
# keep_patterns, takes a tie cell of its own instead: low where it saw test_mode, high where it saw the inverse.
# The repaired RTL keeps the local reset register and port_open in test mode, which is the routed logic with
# test_mode at 0 on exactly these pins. Buffers that then drive nothing are removed. Returns the new cells,
# the removed cells and the nets whose pins changed.
proc tie_off_test_mode {block db keep_patterns prefix} {
    set port [$block findBTerm test_mode]
    if {$port eq "NULL"} { error "tie-off: no port test_mode" }
    set loads {}
    set todo [list [$port getNet] 0]
    while {[llength $todo]} {
        set todo [lassign $todo net parity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [string map {\\ ""} [$inst getName]]
            set master [[$inst getMaster] getName]
            set kept 0
            foreach pattern $keep_patterns { if {[string match $pattern $name]} { set kept 1 } }
            if {$kept} continue
            if {[regexp {^(BUF|INV)} $master kind]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend todo [$output getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]
                    }
                }
                continue
            }
            lappend loads $iterm $parity
        }
    }

    set added {}
    set touched {}
    foreach {iterm parity} $loads {
        set inst [$iterm getInst]
        set index [llength $added]
        set master [expr {$parity ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
        set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie_$index]
        set tie_net [odb::dbNet_create $block ${prefix}_tie_net_$index]
        [$tie findITerm [expr {$parity ? "H" : "L"}]] connect $tie_net
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect $tie_net
        dict set touched [$tie_net getName] 1
        $tie setLocation {*}[$inst getLocation]
        $tie setPlacementStatus PLACED
        lappend added $tie
        puts "tie-off: [$inst getName]/[[$iterm getMTerm] getName] tied [expr {$parity ? "high" : "low"}]"
    }

    # Buffers and inverters of the old tree that no longer drive anything
    set removed {}
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set input_net ""
            set used 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm isInputSignal]} { set input_net $net }
                if {[$iterm isOutputSignal]} {
                    if {[llength [$net getBTerms]]} { set used 1 }
                    foreach load [$net getITerms] { if {[$load isInputSignal]} { set used 1 } }
                }
            }
            if {$used || $input_net eq "" || ![dict exists $touched [$input_net getName]]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isOutputSignal]} {
                    dict unset touched [$net getName]
                    odb::dbNet_destroy $net
                }
            }
            dict set touched [$input_net getName] 1
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            set again 1
        }
    }
    puts "tie-off: [llength $added] pins tied, [llength $removed] buffers removed"
    list $added $removed [dict keys $touched]
}
