# Picture of a tile's clock: clock gates and the wires of the nets below them (green), the wires of the free tree
# (cyan), clock buffers (yellow), other cells grey

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set gates {}
set buffers {}
set nets {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        lappend gates [$inst getName]
    } elseif {[string match BUF* $master]} {
        set output [lsearch -inline -all -not [$inst getITerms] NULL]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                lappend buffers [$inst getName]
            }
        }
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend nets [$net getName] }
}
# Nets below a gate: its output net, and on through the clock buffers that it drives
set gated {}
set todo {}
foreach name $gates {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend todo [$iterm getNet] }
    }
}
while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $gated [$net getName]]} continue
    dict set gated [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[lsearch -exact $buffers [$inst getName]] < 0} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
        }
    }
}
set free [lmap name $nets { expr {[dict exists $gated $name] ? [continue] : $name} }]
puts "picture: [llength $gates] clock gates, [llength $buffers] clock buffers, [llength $nets] clock nets,\
    [dict size $gated] of them below a gate"

# The highlight commands refuse to run in batch mode, so the offscreen viewer is opened for the drawing.
gui::show {
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} { gui::set_display_controls "Layers/[$layer getName]" visible false }
    }
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    foreach name $free { gui::highlight_net $name 2 }
    foreach name [dict keys $gated] { gui::highlight_net $name 0 }
    foreach name $buffers { gui::highlight_inst $name 1 }
    foreach name $gates { gui::highlight_inst $name 0 }
    save_image -width $::env(WIDTH) $::env(PNG)
} false
