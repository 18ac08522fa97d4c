# Synthesis of one level: gatesyn tools/synth.tcl top T out DIR sdc FILE libs {..} vts {..} files {..} [box NAME]
array set arg {box "" effort medium threads 4}
array set arg $argv
foreach key {top out sdc libs vts files} {
    if {![info exists arg($key)]} { error "synth.tcl: missing word '$key'" }
}
file mkdir $arg(out)
set platform $env(FLOW_HOME)/platforms/asap7

# Libraries, slow corner
# The first file sets the units, and the SRAM's (ns, pF) must not be it.
read_liberty $arg(libs)
# DFFHQx4 and DFFLQx4 have no scan twin, so the flow could not swap them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Wires
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $arg(vts) {
    lappend lefs $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram7_256x32.lef
read_lef $lefs
flow_source $platform/setRC.tcl

set_thread_count $arg(threads)

# Registers as written
# signoff's rtl check pairs registers by name, so none may be dropped or joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$arg(box) ne ""} {
    read_rtl -top $arg(top) -blackbox $arg(box) $arg(files)
} else {
    read_rtl -top $arg(top) $arg(files)
}
read_sdc -read_dir /opt/signoff $arg(sdc)
# Port budgets count from the registers' mean clock arrival, so time them against an ideal tree.
set_clock_latency 0 [all_clocks]

synthesize -effort $arg(effort) -stages $arg(out)/stages

# Reports and netlist
report_results > $arg(out)/results.txt
report_cell_usage > $arg(out)/cells.txt
report_estimate -path_count 4 > $arg(out)/estimate.txt
report_checks -path_count 40 > $arg(out)/paths.txt
report_check_types -violators > $arg(out)/electrical.txt
write_register_record $arg(out)/registers.tsv
write_netlist $arg(out)/synth.v
