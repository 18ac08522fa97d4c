# l1_cluster, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Test inputs held off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

proc budget {clock direction ports max} {
    set outside [at_mean_arrival $clock]
    set_${direction}_delay {*}$outside -max $max $ports
    set_${direction}_delay {*}$outside -min 0 $ports
}

# Core and host ports
budget clk input [get_ports -filter "direction == input" core_*] 470
budget clk output [get_ports -filter "direction == output" core_*] 470
budget clk input [get_ports -filter "direction == input" host_*] 590
budget clk output [get_ports -filter "direction == output" host_*] 590

# APB port
budget pclk input [get_ports -filter "direction == input" apb_*] 5000
budget pclk output [get_ports -filter "direction == output" apb_*] 5000

# Scan ports, unused in this mode; chain 69 is the pclk chain
# They carry data only in shift mode, where each has 2 ns. Here they only need a bound, so the tester's side
# gets 200 ps and the chain ends, which lie up to 450 um from the west edge, keep the rest of the cycle.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 69} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
budget clk input [get_ports $clk_scan_in] 200
budget clk output [get_ports $clk_scan_out] 200
budget pclk input [get_ports {scan_in[69]}] 5000
budget pclk output [get_ports {scan_out[69]}] 5000

# Asynchronous resets
# Each pin feeds only the first stage of its synchroniser; the bound keeps that wire short.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# APB handshake between pclk and clk
# The request, acknowledge and up bits pass two-stage synchronisers, and the held address, data and read
# data change only while the other side waits for its synchronised bit, so one clk period bounds them all.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No hold check across the crossing: each bit lands in a two-stage synchroniser or is held stable.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
