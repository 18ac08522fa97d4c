# l1_cluster release 1.4: the APB block's new reset handshake patched into the routed block of release 1.3, and
# test_mode tied low where the repaired RTL keeps the top's local reset register and port_open in test mode. Only
# the new cells are placed; every cell of the start database stays where it is or is removed as dead logic.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(RULES_TCL)
source $flow_dir/common/clock.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/tie_off.tcl
if {[info exists ::env(TOP_REPAIR_HOOK)]} { source $::env(TOP_REPAIR_HOOK) }

set_routing_layers -signal $signal_layers -clock $rules_clock_layers($design)
set_placement_padding -masters $rules_padded_masters -left 1 -right 1
if {[info exists ::env(ROUTE_HOOK)]} { source $::env(ROUTE_HOOK) }

set reports [file normalize $::env(REPORTS_DIR)]
set report $reports/repair_timing.rpt
set db [ord::get_db]

# The patch: new gates, new registers and the sinks that take new cones (scripts/eco_cones.py)
source $::env(ECO_PATCH)

# Each new register goes into the scan chain right after the register of its own clock named here
set chain_neighbours {
    u_apb_regs.idle_q u_apb_regs.ack_q
}

# Timing of the start database
read_routed_parasitics $results/repair_start.spef
set before [eco_figures]
set out [open $report w]
write_eco_figures $out "release 1.3" $before
close $out
write_eco_figures stdout "release 1.3" $before

# Register and cell names without escapes and without the synthesis suffix
proc plain_name {name} {
    regsub {\$_[A-Z_]+_$} [string map {\\ ""} $name] "" name
    return $name
}

set by_name {}
foreach inst [$block getInsts] { dict set by_name [plain_name [$inst getName]] $inst }

# Centre of the changed block's registers, near which the new logic goes
set xs {}
set ys {}
dict for {name inst} $by_name {
    if {[string match $::env(ECO_SCOPE) $name] && [string match SDF* [[$inst getMaster] getName]]} {
        lassign [inst_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
}
if {![llength $xs]} { error "repair: no register matches $::env(ECO_SCOPE)" }
set scope_centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
puts [format "repair: [llength $xs] registers of %s around (%.1f, %.1f) um" $::env(ECO_SCOPE) \
    [expr {[lindex $scope_centre 0] / double($dbu)}] [expr {[lindex $scope_centre 1] / double($dbu)}]]

proc distance {point other} {
    expr {abs([lindex $point 0] - [lindex $other 0]) + abs([lindex $point 1] - [lindex $other 1])}
}

# Of a net and the copies that buffers and inverters make of it, the one whose driver is nearest to the changed
# block, with its parity: 1 where it carries the inverse. Repair built such trees on the long nets of release 1.0.
proc nearest_copy {net {start 0}} {
    global scope_centre
    set best [list $net $start]
    set best_distance ""
    set todo [list $net $start]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo current parity]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        set driver ""
        foreach iterm [$current getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver ne ""} {
            set gap [distance [inst_centre $driver] $scope_centre]
            if {$best_distance eq "" || $gap < $best_distance} {
                set best [list $current $parity]
                set best_distance $gap
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName] kind]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend todo [$output getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]
                }
            }
        }
    }
    return $best
}

# A leaf net near the changed block: the nearest copy, through a new inverter where that copy is inverted
set leaf_nets {}
set touched {}
set new_cells {}
proc near_leaf {net {start 0}} {
    global leaf_nets block db new_cells touched
    set name "[$net getName] $start"
    if {[dict exists $leaf_nets $name]} { return [dict get $leaf_nets $name] }
    lassign [nearest_copy $net $start] copy parity
    if {$parity} {
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] eco_repair_leaf_[dict size $leaf_nets]]
        lappend new_cells $inverter
        set output [odb::dbNet_create $block eco_repair_leaf_net_[dict size $leaf_nets]]
        [$inverter findITerm A] connect $copy
        dict set touched [$copy getName] 1
        [$inverter findITerm Y] connect $output
        set copy $output
    }
    dict set leaf_nets $name $copy
    return $copy
}

proc find_inst {name} {
    global by_name
    if {![dict exists $by_name $name]} { error "repair: no cell $name in the database" }
    dict get $by_name $name
}

# The routed block keeps the local reset's bypass, tied to its register (below), so the tree that the register
# drives in the repaired netlist hangs below the bypass in the database, as the inverse of the register's QN.
set leaf_aliases {
    "u_rst_local.rst_q QN" {u_rst_local.u_bypass.u_mux Y 1}
}

# An input port's net as the logic sees it, behind the port buffer
proc behind_port_buffer {net} {
    if {![llength [$net getBTerms]]} { return $net }
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    if {[llength $loads] != 1} { return $net }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return $net
}

# The database net of a reference of the patch
proc patch_net {reference} {
    global block leaf_aliases
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
            return $net
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "repair: no port $name" }
            return [near_leaf [behind_port_buffer [$bterm getNet]]]
        }
        pin {
            if {[dict exists $leaf_aliases "$name $pin"]} {
                lassign [dict get $leaf_aliases "$name $pin"] alias alias_pin start
                return [near_leaf [[[find_inst $alias] findITerm $alias_pin] getNet] $start]
            }
            set net [[[find_inst $name] findITerm $pin] getNet]
            if {$net eq "NULL"} { error "repair: $name/$pin is not connected" }
            return [near_leaf $net]
        }
        default { error "repair: reference $reference" }
    }
}

# Edits
remove_fillers
set masters [cell_masters $block]
global_route -start_incremental

# New registers, scan twins of the synthesized flops, clocked and enabled as their chain neighbour
foreach entry $eco_registers {
    lassign $entry name master pins
    set neighbour [find_inst [dict get $chain_neighbours [plain_name $name]]]
    set inst [odb::dbInst_create $block [$db findMaster [scan_twin $master]] $name]
    lappend new_cells $inst
    foreach pin {CLK SE} {
        set net [[$neighbour findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    foreach connection $pins {
        lassign $connection pin reference
        [$inst findITerm $pin] connect [patch_net $reference]
    }
    dict set by_name [plain_name $name] $inst
}

# New gates
foreach entry $eco_gates {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "repair: cannot create $name ($master)" }
    lappend new_cells $inst
    foreach connection $pins {
        lassign $connection pin reference
        set net [patch_net $reference]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
}

# Sinks onto their new cones; the nets that they leave are swept below
set orphans {}
foreach entry $eco_sinks {
    lassign $entry kind name pin reference
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend orphans [$old getName]
        dict set touched [$old getName] 1
    }
    set net [patch_net $reference]
    $iterm connect $net
    dict set touched [$net getName] 1
}

# Scan: each new register follows its neighbour, and the stage that followed the neighbour follows it
set chain_listing $::env(SCAN_CHAINS)
set handle [open $chain_listing]
while {[gets $handle line] >= 0} {
    if {[string match #* $line]} continue
    dict set chains [lindex $line 0] 1
}
close $handle
set groups [dict create all [dict keys $chains]]
foreach entry $eco_registers {
    set name [lindex $entry 0]
    set inst [find_inst [plain_name $name]]
    set neighbour [find_inst [dict get $chain_neighbours [plain_name $name]]]
    set stage_out [[$neighbour findITerm QN] getNet]
    set next {}
    foreach {kind sink inversions} [scan_loads $stage_out] {
        if {$kind eq "iterm" && [[$sink getMTerm] getName] eq "SI"} { lappend next $sink }
        if {$kind eq "port" && [string match scan_out* [$sink getName]]} {
            error "repair: [$neighbour getName] ends its chain"
        }
    }
    if {[llength $next] != 1} { error "repair: the chain after [$neighbour getName] has [llength $next] next stages" }
    set next [lindex $next 0]
    set si_net [$next getNet]
    [$inst findITerm SI] connect $si_net
    set qn [[$inst findITerm QN] getNet]
    $next disconnect
    $next connect $qn
    dict set touched [$si_net getName] 1
    dict set touched [$qn getName] 1
    puts "repair: [$inst getName] follows [$neighbour getName] in its chain"
}

# Dead logic: every gate whose outputs no longer drive anything, back through its inputs
set removed {}
while {[llength $orphans]} {
    set orphans [lassign $orphans name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set loaded 0
    set drivers {}
    set kept 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set loaded 1 } elseif {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {$loaded} continue
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]} { incr kept; continue }
        set outputs_loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                foreach load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { set outputs_loaded 1 } }
            }
        }
        if {$outputs_loaded} { incr kept; continue }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                lappend orphans [$input getName]
                dict set touched [$input getName] 1
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {!$kept} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "repair: [llength $new_cells] cells added, [llength $removed] removed"

# Placement: each new cell starts at the centre of the cells near the changed block that it connects to, then
# only new cells are legalized
proc connected_centre {inst placed} {
    global scope_centre dbu
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in {CLK SE}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
            if {[distance [inst_centre $cell] $scope_centre] > 40 * $dbu} continue
            lassign [inst_centre $cell] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set placed {}
foreach inst [$block getInsts] { if {[$inst isPlaced]} { dict set placed [$inst getName] 1 } }
set waiting $new_cells
for {set pass 0} {[llength $waiting] && $pass < 20} {incr pass} {
    set later {}
    foreach inst $waiting {
        set centre [connected_centre $inst $placed]
        if {![llength $centre]} { lappend later $inst; continue }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    set waiting $later
}
foreach inst $waiting {
    $inst setLocation {*}$scope_centre
    $inst setPlacementStatus PLACED
}

# Test mode: each pin that the repaired RTL no longer drives from test_mode takes a tie cell beside its gate
lassign [tie_off_test_mode $block $db $::env(TIE_KEEP) eco_repair] tie_cells tie_removed tie_nets
if {[llength $tie_cells] != $::env(TIE_PINS)} {
    error "repair: [llength $tie_cells] pins tied, $::env(TIE_PINS) expected"
}
lappend new_cells {*}$tie_cells
lappend removed {*}$tie_removed
foreach name $tie_nets { dict set touched $name 1 }

# A reused net of the old logic can lie far from the block; the design repair buffers such nets, and may size
# and buffer the new cells, but touches no cell of the start database.
set start_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]]} { lappend start_cells [get_cells -quiet [$inst getName]] }
}
set_dont_touch $start_cells
repair_design
unset_dont_touch $start_cells
set new_cells [lmap inst [$block getInsts] { expr {[dict exists $masters [$inst getName]] ? [continue] : $inst} }]

global_connect
set legalized [legalize_changed $block $masters]
check_placement -verbose

# Wires of every net whose pins changed are taken out, and the router puts them back
set rerouted 0
dict for {name _} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental
puts "repair: $legalized cells legalized, $rerouted nets to route"

filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/repair_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers} { error "repair: $markers routing violations left" }
set antennas [check_antennas -report_file $reports/repair_antenna.rpt]
if {$antennas} { error "repair: $antennas antenna faults" }

write_db $results/repair.odb
write_def $results/repair.def
write_verilog $results/repair.v
write_scan_chains $block $groups $results/scan_chains.txt

# What changed, for the record
set out [open $reports/repair_changes.txt w]
puts $out "added [llength $new_cells]"
foreach inst $new_cells { puts $out "  [$inst getName] [[$inst getMaster] getName]" }
puts $out "removed [llength $removed]"
foreach name $removed { puts $out "  $name" }
puts $out "nets routed again $rerouted"
close $out

# Timing after the change
read_routed_parasitics $results/repair.spef
set after [eco_figures]
set out [open $report a]
write_eco_figures $out "after the change" $after
close $out
set apb_registers [get_cells u_apb_regs.*]
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -to $apb_registers -group_path_count 3 -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -to $apb_registers -group_path_count 3 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_eco_figures stdout "after the change" $after
