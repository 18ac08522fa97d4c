# l1_tile power recovery on a routed tile (release 1.2 on the tile of release 1.0, release 1.3 on its own). Cells
# with slack to spare get the regular threshold voltage in place, and no wire moves.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(RULES_TCL)
source $flow_dir/common/clock.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/recover.tcl

set reports [file normalize $::env(REPORTS_DIR)]
set report $reports/recover_timing.rpt

# Paths keep this much setup slack (ps), and nets within the guards keep their cells
set near_limit 10
set recover_setup_margin 20
set recover_setup_guard 20
set recover_hold_guard 20
set restore_setup_limit 10
set restore_hold_limit 10

# The tile's port paths continue in the top, so they keep their cells unless the stage is told to free them
set recover_port_paths [expr {[info exists ::env(RECOVER_PORT_PATHS)] ? $::env(RECOVER_PORT_PATHS) : 1}]

recover_level $recover_start
