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
# outline, every cell's place and the top's clock tree are kept; the top's change round may only add cells.
[frozen]
start = "build/recover/l1_cluster/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Power targets of release 1.3, as those of release 1.2: 90% of release 1.1's 115.176 mW outside the SRAMs
[[goal]]
figure = "power_mw"
max = 292.7

[[goal]]
figure = "leakage_power_mw"
max = 0.2958
