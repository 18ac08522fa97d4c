include = ["signoff/l1_cluster.limits.toml", "signoff/l1_cluster.power.toml", "signoff/l1_cluster.common.toml"]
design = "design.json"

# The tile's views from its layout; an early run may point them at another build (-D tile=...).
[vars]
tile = "build/l1_tile/l1_tile"

[files]
synth = "build/l1_cluster/synth.v"
def = "build/l1_cluster/final.def"
gds = "build/l1_cluster/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "l1_tile"
lef = "$tile.lef"
gds = "build/l1_tile/final.gds"
lib = { slow = "${tile}_slow.lib", typical = "${tile}_typical.lib", fast = "${tile}_fast.lib" }

