# Placement gate: no unconstrained endpoint, legal macros, supplies in one piece

source $::env(FLOW_DIR)/common/setup.tcl
set faults {}

# Constraints
# check_setup returns 1 when it finds nothing to report.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
    lappend faults "check_setup found unconstrained endpoints, unclocked registers or loops"
}

# Macros
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend faults "$name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# Supplies
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} { lappend faults "supply $net is not in one piece" }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}

puts "placement gate: [llength $macros] macros, [llength $faults] faults"
foreach fault $faults { puts "  $fault" }
if {[llength $faults]} { exit 1 }
