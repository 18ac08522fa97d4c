# Picture of a recovered level: the cells that took another master (yellow), the other cells grey, no wires

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set changed {}
set file [open $::env(CHANGES)]
foreach line [lrange [split [read $file] "\n"] 1 end] {
    if {[llength $line] >= 4} { dict set changed [lindex $line 0] 1 }
}
close $file
puts "picture: [dict size $changed] changed cells"

# The highlight commands refuse to run in batch mode, so the offscreen viewer is opened for the drawing.
gui::show {
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} { gui::set_display_controls "Layers/[$layer getName]" visible false }
    }
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $changed [$inst getName]]} { gui::highlight_inst [$inst getName] 1 }
    }
    save_image -width $::env(WIDTH) $::env(PNG)
} false
