# l1_tile of release 1.3: clock gates in the RTL, and a new layout in the outline of release 1.0
include = ["signoff/l1_tile.limits.toml", "signoff/l1_tile.common.toml"]
design = "build/gated/l1_tile.json"

# The patched RTL's synthesis, and its layout
[files]
synth = "build/gated/synth/synth.v"
def = "build/gated/l1_tile/final.def"
gds = "build/gated/l1_tile/final.gds"

# The new tile drops into the block of release 1.2 in place of the old one, so it keeps the routed tile of
# release 1.0's ports, pin shapes, pin order and outline. Placement and clock tree are new: the patched netlist
# has other cells, and the tree is built anew for the 119 gated branches.
[frozen]
start = "build/l1_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Power of the tile at the bench workload. The block's target of at most 103.66 mW outside the SRAMs leaves each
# tile (103.66 - 5.405) / 8 = 12.28 mW when the top's own cells draw what they did in release 1.2 (run r21).
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 12.28

# Leakage no higher than in release 1.1 (run s26: 2.129 mW)
[[goal]]
figure = "leakage_power_mw"
max = 2.1295

# The workload gives each SRAM 1.43 mW from its Liberty view (run s4); 0.07 mW more was meant to bring every SRAM
# to the 1.5 mW that the drop limit assumes at full access rate. Releases 1.0 to 1.3 kept this figure, which gave
# 1.476 mW an SRAM in releases 1.0 to 1.2 and 1.303 mW in release 1.3 (runs/repair.rst).
[power]
macro_mw.fakeram7_256x32 = 0.07
