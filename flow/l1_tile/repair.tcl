# l1_tile release 1.4: the test-mode reset repair on the routed tile of release 1.3. The repaired RTL keeps the
# local reset register and port_open in test mode, so the change ties test_mode low at the four gates that read
# it. No other cell moves.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(RULES_TCL)
source $flow_dir/common/clock.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/tie_off.tcl

set_routing_layers -signal $signal_layers -clock $rules_clock_layers($design)
set_placement_padding -masters $rules_padded_masters -left 1 -right 1
if {[info exists ::env(ROUTE_HOOK)]} { source $::env(ROUTE_HOOK) }

set reports [file normalize $::env(REPORTS_DIR)]
set report $reports/repair_timing.rpt
set db [ord::get_db]

# Timing of the start database
read_routed_parasitics $results/repair_start.spef
set before [eco_figures]
set out [open $report w]
write_eco_figures $out "release 1.3" $before
close $out
write_eco_figures stdout "release 1.3" $before

# Tie-off
remove_fillers
set masters [cell_masters $block]
global_route -start_incremental
lassign [tie_off_test_mode $block $db {} eco_repair] added removed touched
if {[llength $added] != $::env(TIE_PINS)} {
    error "repair: [llength $added] pins tied, $::env(TIE_PINS) expected"
}

global_connect
set legalized [legalize_changed $block $masters]
check_placement -verbose

# Wires of every net whose pins changed are taken out, and the router puts them back
set rerouted 0
foreach name $touched {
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

# What changed, for the record
set out [open $reports/repair_changes.txt w]
puts $out "added [llength $added]"
foreach inst $added { puts $out "  [$inst getName] [[$inst getMaster] getName]" }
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
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_eco_figures stdout "after the change" $after
