# l1_tile of release 1.0
include = ["signoff/l1_tile.limits.toml", "signoff/l1_tile.common.toml"]
design = "designs/l1_tile.json"

[files]
synth = "build/l1_tile/synth.v"
def = "build/l1_tile/final.def"
gds = "build/l1_tile/final.gds"

# The workload gives each SRAM 1.43 mW from its Liberty view (run s4); 0.07 mW more was meant to bring every SRAM
# to the 1.5 mW that the drop limit assumes at full access rate. Releases 1.0 to 1.3 kept this figure, which gave
# 1.476 mW an SRAM in releases 1.0 to 1.2 and 1.303 mW in release 1.3 (runs/repair.rst).
[power]
macro_mw.fakeram7_256x32 = 0.07
