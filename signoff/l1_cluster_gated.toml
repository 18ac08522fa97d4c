# l1_cluster of release 1.3: the recovered block of release 1.2 with the tile of release 1.3
include = ["signoff/l1_cluster.limits.toml", "signoff/l1_cluster.power.toml", "signoff/l1_cluster.common.toml"]
design = "build/gated/design.json"

# The top's netlist is that of the patched synthesis of release 1.1, whose RTL release 1.3 leaves as it is
[files]
synth = "build/eco/l1_cluster/synth.v"
def = "build/gated/l1_cluster/final.def"
gds = "build/gated/l1_cluster/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "l1_tile"
lef = "build/gated/l1_tile/l1_tile.lef"
gds = "build/gated/l1_tile/final.gds"
lib = { slow = "build/gated/l1_tile/l1_tile_slow.lib", typical = "build/gated/l1_tile/l1_tile_typical.lib", fast = "build/gated/l1_tile/l1_tile_fast.lib" }
report = "build/signoff/l1_tile_gated/report.json"

# The new tile drops into the recovered block of release 1.2 that make builds from the same checkout. Ports, pins,
# outline, every cell's place and the top's clock tree are kept. The change rounds add slew buffers and resize
# cells where the new tile's ports call for it; four inverters that they sized up no longer fit their sites and
# were legalized beside them (run gt2).
[frozen]
start = "build/recover/l1_cluster/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["rebuffer17371", "rebuffer18315", "rebuffer18316", "rebuffer19179"]
reason = "release 1.3's change rounds size these inverters up for the new tile's output paths (INVx6 to INVx8, INVx8 to INVx11); the wider cells no longer fit their sites, so legalization moved each to the nearest free one"

# Size of the top's change. With the new tile's views the start missed setup by 39.5 ps at 96 endpoints, on paths
# between tiles, and had 22 slew violators (run gt2). The core and host outputs are also repaired for hold with a
# 10 ps offset, which the flat check needs on the core response outputs (run gt7).
# At most one buffer for each of the start's 22 slew violators and one for each of the 37 core outputs that met
# hold by less than the offset before it was applied (run gt6): 59. Run gt7 added 15 and 36.
[[goal]]
figure = "cells_added"
max = 59

[[goal]]
figure = "cells_removed"
max = 0

# At most one resized cell for each endpoint that missed setup at the start (27 in gt2)
[[goal]]
figure = "cells_resized"
max = 96

# Only a cell sized up can need a new site: at most the 12 sized up in gt2 (4 moved)
[[goal]]
figure = "cells_moved"
max = 12

# The incremental router rewires the nets whose pins changed and neighbours that it moves to make way: 501 in gt2,
# against 292 for release 1.1's change of 115 cells (run e1). Here the bound is 600, about 1.2 times gt2.
[[goal]]
figure = "nets_rerouted"
max = 600

# Power targets of release 1.3, as those of release 1.2: 90% of release 1.1's 115.176 mW outside the SRAMs
[[goal]]
figure = "power_mw"
max = 292.7

# The eight tiles' SRAMs draw 8 x 20.849 = 166.793 mW at the workload in release 1.3 (the tile's run g23, whose
# SRAM clock pins toggle only when their gate opens), so the block's power outside them is its power less that
# figure. Release 1.1 drew 115.176 mW outside its SRAMs (run s26); 90% of it is 103.66 mW.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - 166.793"
max = 103.66

[[goal]]
figure = "leakage_power_mw"
max = 0.2958
