# l1_tile: one of the eight identical tile partitions of the L1 memory subsystem
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the planned 25,000

[limits]
ir_drop_pct = 0.5                  # the tile's share of the 3% static drop limit

[routing]
top_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                  # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# Outline at the 47% starting utilization, frozen with the RTL (135.648 x 136.080 um)
[[goal]]
figure = "die_area_um2"
max = 18500
