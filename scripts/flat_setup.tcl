# The flat design: every tile copy as its netlist under the top, with constraints and parasitics

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set tiles [get_cells -filter "ref_name == $::env(TILE)" *]
if {[llength $tiles] != $::env(TILE_COUNT)} {
    puts "FAIL: expected $::env(TILE_COUNT) instances of $::env(TILE), found [llength $tiles]"
    exit 2
}

# A built tree makes the SDC's port budgets count from the flat mean clock arrival
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
if {$propagated} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
# The top's constraints name no SRAM, so its typical-only view gets the doubled derate here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */fakeram7_256x32]
if {$propagated} { set_propagated_clock [all_clocks] }

set stages [expr {[info exists ::env(STAGES)] ? "databases: $::env(STAGES)" : "netlists as given"}]

# Parasitics, one file for the top and the tile's file for each copy
set parasitics "none, pin loads only"
if {$::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
    foreach tile $tiles { read_spef -path [get_full_name $tile] $::env(TILE_SPEF) }
    set parasitics "$::env(PARASITICS) ([file tail $::env(TOP_SPEF)] and [file tail $::env(TILE_SPEF)] on each tile)"
}
