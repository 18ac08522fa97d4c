# l1_tile of release 1.0
include = ["signoff/l1_tile.limits.toml", "signoff/l1_tile.common.toml"]
design = "designs/l1_tile.json"

[files]
synth = "build/l1_tile/synth.v"
def = "build/l1_tile/final.def"
gds = "build/l1_tile/final.gds"
