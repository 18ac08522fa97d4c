# l1_cluster of release 1.2: power recovery on the changed block of release 1.1, with the recovered tile
include = ["signoff/l1_cluster.limits.toml", "signoff/l1_cluster.power.toml", "signoff/l1_cluster.common.toml"]
design = "build/eco/design.json"

# The netlist is that of the patched synthesis of release 1.1: the recovery changes threshold voltages only
[files]
synth = "build/eco/l1_cluster/synth.v"
def = "build/recover/l1_cluster/final.def"
gds = "build/recover/l1_cluster/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "l1_tile"
lef = "build/recover/l1_tile/l1_tile.lef"
gds = "build/recover/l1_tile/final.gds"
lib = { slow = "build/recover/l1_tile/l1_tile_slow.lib", typical = "build/recover/l1_tile/l1_tile_typical.lib", fast = "build/recover/l1_tile/l1_tile_fast.lib" }
report = "build/signoff/l1_tile_recover/report.json"

# The recovery is judged against the changed block of release 1.1 that make builds from the same checkout
[frozen]
start = "build/eco/l1_cluster/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Size of the change: threshold voltages only, at most on the 5,372 cells that the stage found free in run c8
[[goal]]
figure = "cells_resized"
max = 5372

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# No margin given away: every worst slack of release 1.1, by mode and corner (run s26)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.007217

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.179869

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.261326

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.033564

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.018483

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.007458

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.615212

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 0.745206

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 0.818602

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.028187

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.018483

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.007458

# Power targets of release 1.2. The eight tiles' SRAMs draw 188.984 mW in every release (8 x 23.623 mW, run s26),
# so the block's power outside them is its power less that figure: 115.176 mW in release 1.1, of which 90% is
# 103.66 mW.
[[goal]]
figure = "power_mw"
max = 292.7

[[goal]]
figure = "logic_power_mw"
value = "power_mw - 188.984"
max = 103.66

[[goal]]
figure = "leakage_power_mw"
max = 0.2958
