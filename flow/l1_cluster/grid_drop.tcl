# Static drop of the top's supply grid before routing: each tile at its own run's power, the top's
# cells at a flat activity, fed at the bump points of the sign-off drop analysis

source $::env(FLOW_DIR)/l1_cluster/settings.tcl
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# Sheet and cut resistances (ohm a square, ohm a cut) as the sign-off drop analysis takes them for
# ASAP7. The technology LEF carries none, and the platform's wire estimates for M8 and M9 are far too
# low for a drop analysis.
set tech [ord::get_db_tech]
foreach {layer ohms} $grid_resistance {
    [$tech findLayer $layer] setResistance $ohms
}

set supply_volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$tile_power_mw / 1000.0}]
    }
}
set_power_activity -input -activity 0.2

# Bump points from the sign-off configuration, as x, y, size and volts
set sources [open $::env(GRID_SOURCES)]
set text [read $sources]
close $sources
set worst 0.0
foreach net_name {VDD VSS} volts [list $supply_volts 0.0] {
    if {![regexp "sources\\.$net_name = \\\[(.*?)\\n\\\]" $text -> list]} { error "no sources for $net_name in $::env(GRID_SOURCES)" }
    set points [regexp -all -inline {\[\s*"M9",\s*([0-9.]+),\s*([0-9.]+)\s*\]} $list]
    if {[llength $points] == 0} { error "no M9 points for $net_name" }
    set file $results/grid_drop_$net_name.vsrc
    set handle [open $file w]
    foreach {all x y} $points { puts $handle "$x, $y, 1.6, $volts" }
    close $handle
    analyze_power_grid -net $net_name -vsrc $file -voltage_file $results/grid_drop_$net_name.csv

    # Worst drop from the voltage file, so that the figure does not rest on the report's wording
    set handle [open $results/grid_drop_$net_name.csv]
    gets $handle
    set extreme [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    set count 0
    while {[gets $handle line] >= 0} {
        set value [lindex [split $line ,] end]
        if {$net_name eq "VDD"} { set extreme [expr {min($extreme, $value)}] } else { set extreme [expr {max($extreme, $value)}] }
        incr count
    }
    close $handle
    if {$count == 0} { error "no pins in the voltage file of $net_name" }
    set drop [expr {100.0 * abs($extreme - $volts) / $supply_volts}]
    puts [format "grid drop %s: %.2f%% over %d pins (%d sources)" $net_name $drop $count [expr {[llength $points] / 3}]]
    set worst [expr {max($worst, $drop)}]
}
puts [format "grid drop worst: %.2f%% (limit %.2f%%)" $worst $grid_drop_limit]
if {$worst > $grid_drop_limit} { error "the grid's static drop exceeds its share" }
