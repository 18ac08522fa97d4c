# Clock arrivals at registers and macros, for the tree reports of both levels

# Early and late arrival of the rising clock edge at a pin, at one corner
proc rising_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} { return [list $early $late] }
    return {}
}

# Arrivals midway between early and late, {corner {kind {pin time}}}, kind register or macro.
# Clock gates are left out: they sit ahead of their own registers.
proc clock_arrivals {clock corners} {
    set found {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set master [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[get_property $master is_clock_gate]} continue
        set kind [expr {[get_property $master is_macro] || [get_property $master is_memory] ? "macro" : "register"}]
        foreach corner $corners {
            set times [rising_arrival $pin $corner]
            if {[llength $times]} {
                dict set found $corner $kind [get_full_name $pin] [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
            }
        }
    }
    return $found
}

# One line a corner and kind: count, earliest, mean and latest arrival. Returns the arrivals.
proc report_clock_arrivals {clock corners {channel stdout}} {
    set arrivals [clock_arrivals $clock $corners]
    foreach corner $corners {
        foreach kind {register macro} {
            if {![dict exists $arrivals $corner $kind]} continue
            set times [dict values [dict get $arrivals $corner $kind]]
            puts $channel [format "clock %s %s %-8s %5d pins: earliest %6.1f mean %6.1f latest %6.1f spread %5.1f" \
                $clock $corner $kind [llength $times] [tcl::mathfunc::min {*}$times] \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
        }
    }
    return $arrivals
}
