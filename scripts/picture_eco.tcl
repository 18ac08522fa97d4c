# Picture of the corner of the changed block that holds the APB registers: the cells that the change added and
# the registers of the APB block (red and cyan), the other cells grey, with the routing on M2 and M3

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The area: the APB registers' bounding box with a margin
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match u_apb_regs* [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
set margin [expr {6 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
puts "picture area: $area um"

# The highlight commands refuse to run in batch mode, so the offscreen viewer is opened for the drawing.
gui::show {
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {M2 M3}} {
            gui::set_display_controls "Layers/[$layer getName]" visible false
        }
    }
    gui::set_display_controls "Shape Types/Special Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match $::env(NEW_CELLS) $name] || [string match "u_apb_regs.*lock*" $name]} {
            gui::highlight_inst $name 4
        } elseif {[string match u_apb_regs* $name]} {
            gui::highlight_inst $name 2
        }
    }
    gui::fit
    gui::zoom_to {*}$area
    save_image -area $area -width $::env(WIDTH) $::env(PNG)
} false
