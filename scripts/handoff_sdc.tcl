# Hand-off constraints of one mode at one corner in plain SDC, from the hand-off views: sta -exit
# scripts/handoff_sdc.tcl, with LIBS, NETLIST, DESIGN, SPEF, MODE, CORNER, SDC, WORK and OUT in the environment,
# and for a mode other than func its file as BASE

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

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

# In shift mode scan_en holds every clock gate's test enable at 1, and OpenSTA then passes no clock through the
# kit's gate, so the gated registers drop out of the mean arrival. Sign-off times them and finds the same mean in
# both modes. A mode other than func therefore moves each budget by what the func file added to it: per port
# and side, or for a port without a func budget, what func added to the inputs of the same clock.
proc base_offsets {base raw} {
    set pattern {^(set_(?:input|output)_delay) ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$}
    set budgets {}
    set handle [open $raw]
    while {[gets $handle line] >= 0} {
        if {[regexp $pattern $line -> command delay clock side port]} { dict set budgets $command,$side,$port $delay }
    }
    close $handle
    set offsets {}
    set handle [open $base]
    while {[gets $handle line] >= 0} {
        if {[regexp $pattern $line -> command delay clock side port] && [dict exists $budgets $command,$side,$port]} {
            set offset [expr {$delay - [dict get $budgets $command,$side,$port]}]
            dict set offsets $command,$side,$port $offset
            if {$command eq "set_input_delay"} { dict set offsets $command,$side,clock:$clock $offset }
        }
    }
    close $handle
    return $offsets
}

if {$::env(MODE) ne "func"} {
    set offsets [base_offsets $::env(BASE) $::env(WORK)/[file tail $::env(BASE)]]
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
set resolved 0
set unreached 0
while {[gets $source line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[regexp $pattern $line -> command direction delay before side middle pin after]} {
        regexp {\[get_ports \{([^\}]+)\}\]} $after -> port
        regexp {\[get_clocks \{(\S+)\}\]} $before -> clock
        if {[info exists offsets]} {
            if {[dict exists $offsets $command,$side,$port]} {
                set value [expr {$delay + [dict get $offsets $command,$side,$port]}]
            } elseif {$direction eq "input" && [dict exists $offsets $command,$side,clock:$clock]} {
                set value [expr {$delay + [dict get $offsets $command,$side,clock:$clock]}]
            } else {
                error "handoff_sdc: the func file has no budget like that of $port ($side)"
            }
        } elseif {$direction eq "input"} {
            set value [expr {$delay + [reference_arrival $pin $side]}]
        } else {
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
