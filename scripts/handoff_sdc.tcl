# Hand-off constraints of one mode at one corner in plain SDC, from the hand-off views: sta -exit
# scripts/handoff_sdc.tcl, with LIBS, NETLIST, DESIGN, SPEF, MODE, CORNER, SDC, WORK and OUT in the environment

foreach lib $::env(LIBS) { read_liberty $lib }

proc read_design {} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
    read_spef $::env(SPEF)
}
read_design

# Clock gates held in test
# Where the mode's case analysis holds the kit's clock gate's test enable (SE) at 1, OpenSTA drops the gate's
# plain CLK to GCLK arc for a conditional one that has a falling edge only, and the registers behind the gate
# lose their clock. We set those test enables don't-care, so that the gate passes the clock as it does in shift.
# They are found in a first reading of the constraints without the tree, which resolves no budget, and the
# design is then read afresh, so that the mean arrival counts the gated registers.
set ::clock_tree_built 0
read_sdc $::env(SDC)
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICGx*"]
set held [lmap pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] ne "1"} continue
    get_full_name $pin
}]
read_design
if {[llength $held]} { set_logic_dc [get_pins $held] }

# The flow's constraints, with the port budgets placed on the finished clock tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set written $::env(WORK)/[file tail $::env(OUT)]
write_sdc -no_timestamp $written

# Clock arrival of a reference pin at this corner, early (min) or late (max), on the rising edge
proc reference_arrival {pin side} {
    global arrivals
    if {![info exists arrivals($pin)]} {
        sta::redirect_string_begin
        report_arrival -digits 6 [get_pins $pin]
        set text [sta::redirect_string_end]
        if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            error "handoff_sdc: no rising clock arrival at $pin"
        }
        set arrivals($pin) [list $early $late]
    }
    lindex $arrivals($pin) [expr {$side eq "min" ? 0 : 1}]
}

# The delay that gives an output's worst path, without the reference pin, the required time that the timer gives
# it with the pin: the capturing edge and uncertainty less that required time. It so includes any clock path that
# the output's register shares with the reference pin, which the timer credits.
proc output_delay {port side} {
    sta::redirect_string_begin
    report_checks -to [get_ports $port] -path_delay $side -format full_clock_expanded -digits 6
    set text [sta::redirect_string_end]
    if {[string match "*No paths found*" $text]} { return "" }
    set number {(-?[0-9.]+)}
    set edges [regexp -all -inline -line "^\\s*$number\\s+$number\\s+clock \\S+ \\((?:rise|fall) edge\\)" $text]
    if {[llength $edges] != 6
        || ![regexp -line "^\\s*$number\\s+$number\\s+clock uncertainty" $text -> uncertainty total]
        || ![regexp -line "^\\s*$number\\s+data required time" $text -> required]} {
        error "handoff_sdc: unread path report to $port"
    }
    expr {[lindex $edges 5] + $uncertainty - $required}
}

# Each port budget counts from the register clock pin nearest the mean arrival. That pin's clock arrival at this
# corner is taken into the delays, so the file needs no procedure and no internal pin, and holds for this corner
# alone. An input is launched at the pin's late arrival for setup and its early one for hold. An output that no
# path reaches keeps its budget as written.
set pattern {^(set_(input|output)_delay) ([-0-9.]+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set source [open $written]
set target [open $::env(OUT) w]
puts $target "# $::env(DESIGN), $::env(MODE) mode, $::env(CORNER) corner (ps, fF)"
puts $target "# Written by make views from the hand-off netlist and parasitics and constraints/$::env(DESIGN).$::env(MODE).sdc,"
puts $target "# with every port budget counted from the mean register clock arrival at this corner"
if {[llength $held]} {
    puts $target "# The clock gates' test enables, which this mode holds at 1, are don't-care, so that the gates pass the clock."
}
set resolved 0
set unreached 0
while {[gets $source line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[regexp $pattern $line -> command direction delay before side middle pin after]} {
        if {$direction eq "input"} {
            set value [expr {$delay + [reference_arrival $pin $side]}]
        } else {
            regexp {\[get_ports \{([^\}]+)\}\]} $after -> port
            set value [output_delay $port $side]
            if {$value eq ""} {
                set value $delay
                incr unreached
            }
        }
        set line [format "%s %.4f %s -%s %s%s" $command $value $before $side $middle $after]
        incr resolved
    } elseif {[string match "*reference_pin*" $line]} {
        error "handoff_sdc: unread line: $line"
    }
    puts $target $line
}
close $source
close $target
puts "handoff_sdc: $resolved port delays resolved into $::env(OUT), $unreached of them on outputs that no path reaches"
