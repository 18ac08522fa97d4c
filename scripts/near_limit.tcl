# Endpoints within NEAR ps of their limit for one level, mode and corner, from its hand-off views:
# sta -exit scripts/near_limit.tcl, with LIBS, NETLIST, DESIGN, SPEF, SDC, CHECK (max or min), NEAR and OUT set

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Every loaded net must have parasitics, or the count means nothing
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $annotation -> count drivers partial]} {
    puts "FAIL: unread annotation report: $annotation"
    exit 1
}
set missing 0
foreach driver $drivers {
    if {[llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"]]} {
        incr missing
    }
}
if {$missing || $partial != 0} {
    puts "FAIL: $missing loaded nets without parasitics, $partial partly annotated"
    exit 1
}

# The SDC is in ps
set check $::env(CHECK)
set near $::env(NEAR)
set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
sta::redirect_string_begin
report_checks -path_delay $check -slack_max $near -group_path_count 1000000 -endpoint_path_count 1 -format end
set text [sta::redirect_string_end]
set ends [regexp -all -line {\((MET|VIOLATED)\)$} $text]
set out [open $::env(OUT) w]
puts $out [format "%s %s %s: worst slack %.2f ps, %d endpoints within %s ps" $::env(DESIGN) \
    [expr {$check eq "max" ? "setup" : "hold"}] [file tail $::env(SPEF)] $worst $ends $near]
close $out
