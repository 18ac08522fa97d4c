# Flat timing of l1_cluster with every tile as its netlist, one mode and corner a session

set report $::env(REPORT)
set paths_file $::env(PATHS)
file mkdir [file dirname $report] [file dirname $paths_file]

source [file join [file dirname [info script]] flat_setup.tcl]

# Tile pins of each crossbar span
proc tile_pins {tiles pattern} {
    set found {}
    foreach pin [get_pins -of_objects $tiles] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {[string match $pattern $port]} { lappend found $pin }
    }
    return $found
}

proc worst_path {args} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $ends]} { return "" }
    return [lindex $ends 0]
}

proc path_line {name path} {
    if {$path eq ""} { return [format "%-13s no path" $name] }
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    return [format "%-13s %8.1f ps  %s -> %s" $name [get_property $path slack] $from $to]
}

set mode $::env(MODE)
set corner $::env(CORNER)
set lines {}
lappend lines "Flat timing of $::env(TOP), mode $mode, corner $corner"
lappend lines "Clocks $::env(CLOCKS); $stages; parasitics: $parasitics"
lappend lines ""

# Setup and hold over the whole block
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
lappend lines [format "setup WNS %8.1f ps  TNS %10.1f ps" $setup_wns $setup_tns]
lappend lines [format "hold  WNS %8.1f ps  TNS %10.1f ps" $hold_wns $hold_tns]
lappend lines ""

# The single-cycle spans through the cluster crossbar, from any register and from the data registers
# alone, since the local reset register also gates init_req_valid and tgt_req_ready
set spans {
    request       {}                                   {init_req_* tgt_req_*}
    request/data  {*u_remote_out.u_init.*}             {init_req_* tgt_req_*}
    grant         {}                                   {init_req_ready}
    grant/data    {*u_remote_out.u_init.* *u_tgt.*}    {init_req_ready}
    response      {}                                   {tgt_rsp_* init_rsp_*}
}
lappend lines "Crossbar spans (worst setup path of each)"
set span_paths {}
foreach {name starts throughs} $spans {
    set options {}
    if {[llength $starts]} {
        set cells [get_cells -quiet -hierarchical $starts]
        if {![llength $cells]} {
            lappend lines [format "%-13s no such registers" $name]
            continue
        }
        lappend options -from $cells
    }
    set missing {}
    foreach pattern $throughs {
        set pins [tile_pins $tiles $pattern]
        if {![llength $pins]} { lappend missing $pattern }
        lappend options -through $pins
    }
    if {[llength $missing]} {
        lappend lines [format "%-13s no tile pins %s" $name $missing]
        continue
    }
    set path [worst_path {*}$options]
    lappend span_paths $name $options
    lappend lines [path_line $name $path]
}
lappend lines ""

set failed [expr {$setup_wns < 0 || $hold_wns < 0}]
lappend lines [expr {$failed ? "FAIL: negative slack" : "PASS"}]

set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# Paths in full
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 5 -digits 1
    foreach {name options} $span_paths {
        puts "Crossbar span: $name"
        report_checks -path_delay max {*}$options -fields {slew cap fanout} -digits 1
    }
}
set file [open $paths_file w]
puts $file $text
close $file

exit $failed
