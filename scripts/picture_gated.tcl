# Picture of a tile's clock: clock gates (red), clock buffers (yellow) and the clock nets' wires, other cells grey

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
puts "picture: [llength $gates] clock gates, [llength $buffers] clock buffers, [llength $nets] clock nets"

# The highlight commands refuse to run in batch mode, so the offscreen viewer is opened for the drawing.
gui::show {
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} { gui::set_display_controls "Layers/[$layer getName]" visible false }
    }
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    foreach name $nets { gui::highlight_net $name 2 }
    foreach name $buffers { gui::highlight_inst $name 1 }
    foreach name $gates { gui::highlight_inst $name 0 }
    save_image -width $::env(WIDTH) $::env(PNG)
} false
