# Settings of the l1_tile flow, by stage (um, ps)

# Size
set utilization 0.47
set core_margin 1.08
set width_step 0.432
set height_step 2.16

# SRAM rows
set sram_master fakeram7_256x32
set srams_per_row 8
set band_shares {0.25 0.50 0.25}
set pair_channel 9.5
set back_channel 3.0
set halo {1.08 1.08}

# Pins
set pin_layer M5
set pin_depth 0.384
set core_pin_file pin_order.txt
set inner_groups {
    {init_req_* init_rsp_*}
    {clk rst_n cfg_* scan_en test_mode scan_in* scan_out*}
    {tgt_req_* tgt_rsp_*}
}
set inner_shares {0.44 0.12 0.44}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Supply
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_pitch 5.12
set strap_pair_step 0.512
set strap_start 2.0

# Supply pins: where the top's M8 straps cross the M5 straps. The top's two tile rows stand
# 147.96 um apart, 18 of these pitches, so one pin pattern serves both orientations.
set landing_pitch 8.22
set landing_height 1.6

# Routing
set signal_layers M2-M5
set top_layer M5

# Scan: chains of each clock
set chain_length {425 500}

# Placement
set place_density 0.38
set scan_groups {clk {0 1 2 3 4 5 6 7}}

# Clock tree
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 40
set clock_tree_options {}
set clock_wire_layer M5

# Repair (ps)
set hold_margin 5
# Setup margin of the change round, so that small differences after the final fill and route leave slack
set setup_margin 5
# Hold is repaired on the global routes too. The change round keeps the hold buffers of the earlier stages, leaves
# the clock tree as it is and runs once.
set groute_hold_repair 1
set eco_rebuild_hold 0
set eco_branch_advance 0
set eco_rounds 1
set eco_move_rounds 1
set eco_port_advance 0
# Name of the routed tile that the power recovery starts from, for its reports
set recover_start "release 1.0"

# Global routing capacity taken off each layer. The SRAM rows block M1 to M4, so horizontal wires
# only pass in the three bands and the global router is offered every track there.
set route_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0}

# Fill, placed ahead of detailed routing because the decaps carry M1 shapes
set fill_cells {}
foreach flavour {L R SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${master}_ASAP7_75t_$flavour }
}
