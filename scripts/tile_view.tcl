# Timing view of the synthesized tile at one corner, for the top until layout writes its own
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design l1_tile
read_sdc $::env(SDC)
write_timing_model -library_name l1_tile $::env(VIEW)

# Drop the clock-tree arcs of the clk pin. Without a tree they hold the delay of the unbuffered gated clock
# nets, which the top would take off every clock-to-output arc; the top balances the tile's tree anyway.
set file [open $::env(VIEW)]
set lines [split [read $file] "\n"]
close $file
set kept {}
set skip 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {!$skip && [string trim $line] eq "timing() \{"
            && [string match *clock_tree_path* [lindex $lines [expr {$index + 2}]]]} {
        set skip 1
    }
    if {$skip} {
        incr skip [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
        if {$skip == 1} { set skip 0 }
        continue
    }
    lappend kept $line
}
set file [open $::env(VIEW) w]
puts -nonewline $file [join $kept "\n"]
close $file
