# Insertion delay and skew of clk across the levels, at every flip-flop and SRAM clock pin

set report $::env(REPORT)
file mkdir [file dirname $report]
set ::env(CLOCKS) propagated
source [file join [file dirname [info script]] flat_setup.tcl]

set max_latency $::env(MAX_LATENCY)
set max_skew $::env(MAX_SKEW)
set sinks [all_registers -clock clk -clock_pins]

proc level_of {pin tiles} {
    foreach tile $tiles {
        if {[string first "[get_full_name $tile]/" [get_full_name $pin]] == 0} { return tile }
    }
    return top
}

proc write_report {report lines} {
    set file [open $report w]
    puts $file [join $lines "\n"]
    close $file
    puts [join $lines "\n"]
}

set lines [list "Clock clk of $::env(TOP) at corner $::env(CORNER), from the block's clock pin" \
    "Parasitics: $parasitics; $stages" ""]

# Without a tree the sinks hang on the net of the clock pin itself
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]]] { set on_net([get_full_name $pin]) 1 }
set on_root [dict create top 0 tile 0]
foreach pin $sinks {
    if {[info exists on_net([get_full_name $pin])]} { dict incr on_root [level_of $pin $tiles] }
}
if {[dict get $on_root top] || [dict get $on_root tile]} {
    lappend lines "FAIL: no clock tree: [dict get $on_root top] sinks of the top and [dict get $on_root tile]\
        of the tiles sit on the clock pin's own net"
    write_report $report $lines
    exit 1
}

# Each sink's arrival of its active edge; the midpoint of early and late leaves the derates' own spread
# out of the skew, while the latency is the late arrival.
set latest 0
set first ""
set last ""
foreach pin $sinks {
    set edge [expr {[regexp {^S?DFF?L} [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise"}]
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    set middle [expr {($early + $late) / 2.0}]
    if {$late > $latest} { set latest $late; set latest_pin $pin }
    if {$first eq "" || $middle < $first} { set first $middle; set first_pin $pin }
    if {$last eq "" || $middle > $last} { set last $middle; set last_pin $pin }
}
set skew [expr {$last - $first}]

lappend lines [format "sinks            %d" [llength $sinks]]
lappend lines [format "latency (late)   %7.1f ps  at %s (target at most %s)" $latest [get_full_name $latest_pin] $max_latency]
lappend lines [format "earliest sink    %7.1f ps  at %s" $first [get_full_name $first_pin]]
lappend lines [format "latest sink      %7.1f ps  at %s" $last [get_full_name $last_pin]]
lappend lines [format "skew             %7.1f ps  (target at most %s)" $skew $max_skew]
lappend lines ""

set failed {}
if {$latest > $max_latency} { lappend failed "latency" }
if {$skew > $max_skew} { lappend failed "skew" }
lappend lines [expr {[llength $failed] ? "FAIL: [join $failed { and }] over target" : "PASS"}]
write_report $report $lines
exit [expr {[llength $failed] > 0}]
