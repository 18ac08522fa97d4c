# l1_cluster release 1.2: power recovery on the changed block of release 1.1, with the recovered tile's views.
# Cells with slack to spare get the regular threshold voltage in place, and no wire moves.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(RULES_TCL)
source $flow_dir/common/clock.tcl
source $flow_dir/common/eco.tcl
source $flow_dir/common/recover.tcl
if {[info exists ::env(TOP_REPAIR_HOOK)]} { source $::env(TOP_REPAIR_HOOK) }

set reports [file normalize $::env(REPORTS_DIR)]
set report $reports/recover_timing.rpt

# Paths keep this much setup slack (ps), and nets within the guards keep their cells
set near_limit 10
set recover_setup_margin 20
set recover_setup_guard 20
set recover_hold_guard 20
set restore_setup_limit 10
set restore_hold_limit 10

# The block's port paths are timed at the chip from the mean arrival of the whole block, tiles included, which this
# stage cannot see; the top's paths between tiles are free
set recover_port_paths 1

recover_level "release 1.1"
