# Worst slack of one level, mode and corner from the hand-off views alone: sta -exit scripts/handoff_timing.tcl,
# with LIBS, NETLIST, DESIGN, SPEF, SDC and OUT in the environment

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Every net with a load must have parasitics, or the figures mean nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $annotation -> count drivers partial]} {
    puts "FAIL: unread annotation report: $annotation"
    exit 1
}
set missing {}
foreach driver $drivers {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"]
    if {[llength $loads]} { lappend missing $driver }
}
if {[llength $missing] || $partial != 0} {
    puts "FAIL: [llength $missing] loaded nets without parasitics ([lrange $missing 0 4]), $partial partly annotated"
    exit 1
}

set out [open $::env(OUT) w]
foreach {check side} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
    puts $out [format "%s %.2f %s %s" $check $slack [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
}
close $out
report_checks -path_delay max -digits 2
report_checks -path_delay min -digits 2
