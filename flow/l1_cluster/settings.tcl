# Floorplan and placement settings of l1_cluster (um)

# Tiles: two rows of four, north row as drawn, south row mirrored
set tile_master l1_tile
set tiles_per_row 4
set west_channel 12.0
set edge_channel 6.0
set spine 12.0
set least_gap 4.0
set core_margin 1.08
set x_step 0.768
set y_step 0.54
set halo {1.08 1.08}

# Pins
set core_pin_layer M5
set west_pin_layer M4
set pin_depth 0.384
set core_pin_file pin_order.txt
set west_groups {
    {apb_*}
    {pclk presetn}
    {clk rst_n scan_en test_mode}
    {host_*}
    {scan_in* scan_out*}
}
set west_shares {0.22 0.04 0.06 0.36 0.32}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Supply
set rail_width 0.018
set channel_strap_width 0.12
# One pair in every gap between tiles (the tile pitch is 26 of these), few enough to leave M5 to the
# crossbar's wires across the spine
set channel_strap_pitch 5.376
set channel_strap_pair_step 0.512
set mesh_width 1.6
set m9_pitch 20.48
set m9_spacing 8.64

# Drop run of the grid before routing: each tile at its own sign-off run's power (s6, with every SRAM at
# 1.5 mW), against the top's share of the drop limit
set tile_power_mw 38.4
set grid_drop_limit 2.5
set grid_resistance {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}

# Routing
set signal_layers M2-M7
set top_layer M7

# Scan: chains of each clock, and flops that may not end a chain
set scan_groups {clk {64 65 66 67 68} pclk {69}}
set chain_end_avoid {*.meta$* *stages\[0\]*}
set chain_length {400 600}

# Placement
set place_density 0.75

# Clock tree: the eight tile clock pins within this window of each other (ps)
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 40
set clock_wire_layer M7
set tile_clock_window 55

# Tile pins: the offset on top of balance, and the delay buffers that bring each pin there
# The tile's latest registers, in its remote response buffer, sit about 70 ps behind its mean. With the
# pins 20 ps behind balance the block's latest register came to 595.7 ps in run c15 (limit 590).
set tile_clock_offset 0
set tile_clock_buffer BUFx4_ASAP7_75t_SL
set tile_clock_step 20
set tile_clock_stages_max 6

# Repair (ps)
set hold_margin 5
# The tiles' registers, which the block's constraints can't see, bring the mean clock arrival of the whole block
# earlier than that of the top's own registers: 8 to 10 ps at FF in run c16. Host and core inputs are repaired
# for hold as if they arrived that much earlier, so that they also meet hold against the whole block's mean.
set port_hold_offset 10
# Setup margin of the change round: sign-off of run c9 read the worst path 7 ps below the flow's figure
set setup_margin 10

# Global routing capacity taken off each layer
set route_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}

# Fill, placed ahead of detailed routing because the decaps carry M1 shapes
set fill_cells {}
foreach flavour {L R SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${master}_ASAP7_75t_$flavour }
}
