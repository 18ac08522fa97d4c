# l1_tile, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift with the reset synchronisers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Drivers and loads
set data_inputs [get_ports -filter "direction == input" {rst_n cfg_* core_* init_* tgt_* scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat [get_ports clk] $data_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port at a fifth of the tester's period
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Inputs from the cluster crossbar start at another tile's register, as in the functional mode.
set crossbar_inputs [get_ports -filter "direction == input" {init_req_ready init_rsp_* tgt_req_*}]
set_input_delay {*}$outside -min 60 $crossbar_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
