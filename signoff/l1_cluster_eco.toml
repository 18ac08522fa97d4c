# l1_cluster of release 1.1: the LOCK register, added by a change on the routed block of release 1.0
include = ["signoff/l1_cluster.limits.toml", "signoff/l1_cluster.power.toml", "signoff/l1_cluster.common.toml"]
design = "build/eco/design.json"

[vars]
tile = "build/l1_tile/l1_tile"

# The patched RTL's synthesis, and the changed block
[files]
synth = "build/eco/l1_cluster/synth.v"
def = "build/eco/l1_cluster/final.def"
gds = "build/eco/l1_cluster/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "l1_tile"
lef = "$tile.lef"
gds = "build/l1_tile/final.gds"
lib = { slow = "${tile}_slow.lib", typical = "${tile}_typical.lib", fast = "${tile}_fast.lib" }

# The change is judged against the routed block of release 1.0 that make builds from the same checkout. Ports,
# pins, outline and every cell's place are kept; only the new cells of the patched cones are placed.
[frozen]
start = "build/l1_cluster/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The two new registers join the clock tree at the leaf nets of their chain neighbours, and the gates of the APB
# block's old cones that no longer drive anything are removed. Nothing else changes place or tree.
except = [
    "u_apb_regs.hold_lock_q$_DFFE_PP_", "u_apb_regs.locked_q$_DFFE_PP_",
    "_17338_", "_17339_", "_17341_", "_17342_", "_17344_", "_17346_", "_17348_", "_17349_", "_17350_", "_17351_",
    "_17352_", "_17353_", "_17355_", "_17356_", "_17357_", "_17358_", "_17359_", "_17360_", "_17361_", "_17362_",
    "_17363_", "_17364_", "_17365_", "_17601_", "_17606_", "_17607_", "_17609_", "_17610_", "_17611_", "_17612_",
    "_17613_", "_17614_", "_17615_", "_17616_", "_17618_", "_17619_", "_17620_", "_17621_", "_17622_", "_17623_",
    "_17624_", "_17629_", "_17630_", "_17631_", "_17632_", "_17633_", "_17634_", "_17635_", "_17636_", "_17637_",
    "_17638_", "_17640_", "_18150_", "_18151_", "_18152_", "_18155_", "_18156_", "_18157_", "_18158_", "_18159_",
    "_18160_", "_18161_", "_18162_", "_18163_", "_18164_", "_18167_", "_18168_", "_18169_", "_18173_",
    "rebuffer3465"
]
reason = "release 1.1 adds the LOCK register to the routed block of release 1.0 by a functional change; the new registers join the tree and the dead gates of the replaced cones are removed"

# Size of the change. The patched synthesis gives 100 gates and 2 registers in the changed cones, and a leaf
# that the routed block holds only inverted near the APB block takes one inverter more (13 in run e1). The old
# cones held 81 gates, of which those that still drive a leaf copy stay (70 removed in e1). The router
# rewired 292 nets in e1: the 175 whose pins changed and their neighbours.
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 81

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 320

# Faults of the LOCK register that the bench must catch
[[fault]]
patch = "tests/faults/lock_write_zero_clears.patch"
fails = "bench:run/test=mapping,lock"

[[fault]]
patch = "tests/faults/lock_refuses_reads.patch"
fails = "bench:run/test=mapping,lock"
