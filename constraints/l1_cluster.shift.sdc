# l1_cluster, scan shift mode (ps, fF)

# Clocks, both from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Shift with the reset synchronisers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set data_inputs [get_ports -filter "direction == input" {rst_n presetn core_* host_* apb_* scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat [get_ports {clk pclk}] $data_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

proc budget {clock direction ports max {min 0}} {
    set outside [at_mean_arrival $clock]
    set_${direction}_delay {*}$outside -max $max $ports
    set_${direction}_delay {*}$outside -min $min $ports
}

# Ports at a fifth of the tester's period; the resets reach the registers straight from the pins
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 69} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
budget clk input [get_ports -filter "direction == input" {core_* host_*}] 2000
budget clk output [get_ports -filter "direction == output" {core_* host_*}] 2000
budget clk input [get_ports $clk_scan_in] 2000
budget clk output [get_ports $clk_scan_out] 2000
budget pclk input [get_ports -filter "direction == input" apb_*] 2000
# The tester holds both resets inactive while it shifts and changes them only between patterns, at
# least 50 ps after the clock edge; here they feed the synchronisers' first stages directly.
budget clk input [get_ports rst_n] 2000 50
budget pclk input [get_ports presetn] 2000 50
budget pclk output [get_ports -filter "direction == output" apb_*] 2000
budget pclk input [get_ports {scan_in[69]}] 2000
budget pclk output [get_ports {scan_out[69]}] 2000

# APB handshake between pclk and clk
# The clocks are still independent here, so the functional crossing keeps its bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check across the crossing: each bit lands in a two-stage synchroniser or is held stable.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
