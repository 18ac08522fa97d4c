# Picture of a placed DEF, cells and macros without wires: openroad -exit scripts/picture.tcl,
# with LEFS, DEF and PNG in the environment

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set hidden {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} { lappend hidden -display_option [list Layers/[$layer getName] false] }
}
save_image -width $::env(WIDTH) {*}$hidden $::env(PNG)
