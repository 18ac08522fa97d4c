# Design, views and constraints of one stage, from the variables that make passes

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set flow_dir $::env(FLOW_DIR)
file mkdir $results $::env(REPORTS_DIR)

source $flow_dir/$design/settings.tcl

# A later layout of the same level changes some of them
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }

# Timing views, of one corner or of several (CORNERS, each with its own LIB_FILES_ and MACRO_LIBS_)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS"}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIBS_$corner)] { read_liberty -corner $corner $lib }
    }
} else {
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
    foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
}

# Design
if {[string match *.odb $::env(STAGE_INPUT)]} {
    read_db $::env(STAGE_INPUT)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEFS) { read_lef $lef }
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    read_verilog $::env(STAGE_INPUT)
    link_design $design
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
