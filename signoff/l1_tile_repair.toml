# l1_tile of release 1.4: the test-mode reset repair, as a change on the routed tile of release 1.3
include = ["signoff/l1_tile.limits.toml", "signoff/l1_tile.common.toml"]
design = "build/repair/l1_tile.json"

# The repaired RTL's synthesis, and the changed tile
[files]
synth = "build/repair/synth/synth.v"
def = "build/repair/l1_tile/final.def"
gds = "build/repair/l1_tile/final.gds"

# The repaired tile keeps its local reset register in test mode, so test_mode reaches no logic
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the local reset register and port_open no longer depend on test mode; the port stays for the tile's pin order"

# The change is judged against the routed tile of release 1.3 that make builds from the same checkout. Only the
# tie cells are new, beside the four gates that read test_mode, whose port then reaches no cell.
[frozen]
start = "build/gated/l1_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Size of the change: one tie cell for each of the four gates of release 1.3's synthesis that read test_mode
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Power of the tile at the bench workload, as in release 1.3
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 12.28

[[goal]]
figure = "leakage_power_mw"
max = 2.1295

# Each SRAM must carry at least the 1.5 mW that the drop limit assumes at full access rate. With its clock pin
# behind the bank's gate, the SRAM of bank 15 draws 1.226 mW at the workload, the least of the 16, and the others
# up to 1.244 mW (Liberty view, run p1 in runs/repair.rst), so 0.28 mW more brings every SRAM to at least 1.506 mW.
[power]
macro_mw.fakeram7_256x32 = 0.28
