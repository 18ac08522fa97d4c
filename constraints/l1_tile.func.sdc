# l1_tile, functional mode (ps, fF)

# Clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test inputs held off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

proc budget {direction ports max {min 0}} {
    set outside [at_mean_arrival clk]
    set_${direction}_delay {*}$outside -max $max $ports
    set_${direction}_delay {*}$outside -min $min $ports
}

# Core ports, from the block budget of 470 ps plus the top's port buffers
budget input [get_ports -filter "direction == input" core_*] 570
budget output [get_ports -filter "direction == output" core_*] 570

# Cluster crossbar, requests and grants
# Valid and ready steer the skid buffers' data multiplexers and clock gates, so they get more of the tile.
# Inputs from the crossbar start at another tile's register and cross the top's arbiter, so they never arrive
# before 60 ps; that earliest arrival leaves room for hold buffers without eating the 150 ps setup window.
budget output [get_ports -filter "direction == output" init_req_*] 991
budget input [get_ports init_req_ready] 941 60
budget input [get_ports tgt_req_valid] 941 60
budget input [get_ports -filter "direction == input" {tgt_req_addr* tgt_req_wdata* tgt_req_be* tgt_req_we tgt_req_id*}] 991 60
budget output [get_ports tgt_req_ready] 991

# Cluster crossbar, responses
budget output [get_ports tgt_rsp_*] 991
budget input [get_ports init_rsp_*] 991 60

# Reset and mapping from the top's distribution registers
budget input [get_ports {rst_n cfg_region_size* cfg_mapping_en}] 941

# The tile number is tied at the top. It meets the mapped address at the steerer, so it takes the core budget.
budget input [get_ports cfg_tile_id*] 570

# Scan ports
budget input [get_ports scan_in*] 570
budget output [get_ports scan_out*] 570
