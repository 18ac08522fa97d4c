# Clock trunks on their own layers, for laypnr's router and repairs
# The -clock range of set_routing_layers only holds nets that reach no register, and even those left
# it for up to 5 um in the first routed tile. set_net_routing holds every net above the last buffer
# level, clock gates' outputs too; pin access may still leave the range.

set trunks {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set tree 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        if {![regexp {^(BUF|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} { set tree 0; break }
    }
    if {$tree && $loads} { lappend trunks [$net getName] }
}
set_net_routing -layers $rules_clock_layers($design) [get_nets $trunks]
puts "clock trunks: [llength $trunks] nets held to $rules_clock_layers($design)"
