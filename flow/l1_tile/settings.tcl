# Floorplan and placement settings of l1_tile (um)

# Size
set utilization 0.47
set core_margin 1.08
set width_step 0.432
set height_step 2.16

# SRAM rows
set sram_master fakeram7_256x32
set srams_per_row 8
set band_shares {0.30 0.40 0.30}
set pair_channel 6.0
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

# Routing
set signal_layers M2-M5
set top_layer M5

# Scan: chains of each clock
set chain_length {425 500}

# Placement
set place_density 0.55
set scan_groups {clk {0 1 2 3 4 5 6 7}}
