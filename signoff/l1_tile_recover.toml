# l1_tile of release 1.2: power recovery on the routed tile of release 1.0
include = ["signoff/l1_tile.limits.toml", "signoff/l1_tile.common.toml"]
design = "designs/l1_tile.json"

# The netlist is that of the same synthesis: the recovery changes sizes and threshold voltages only
[files]
synth = "build/l1_tile/synth.v"
def = "build/recover/l1_tile/final.def"
gds = "build/recover/l1_tile/final.gds"

# The recovery is judged against the routed tile of release 1.0 that make builds from the same checkout
[frozen]
start = "build/l1_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Size of the change: threshold voltages only, at most on the 821 cells that the stage found free in run r19
[[goal]]
figure = "cells_resized"
max = 821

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

# No margin given away: every worst slack of release 1.0, by mode and corner (run s26)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.004664

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.043328

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.060541

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.026871

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.017219

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.00904

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 7.020535

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 7.276978

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 7.417409

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.026871

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.017219

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.00904

# Power outside the SRAMs, and leakage, no higher than in release 1.0 (run s26: 13.709 and 2.129 mW)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 13.709

[[goal]]
figure = "leakage_power_mw"
max = 2.1295

# The workload gives each SRAM 1.43 mW from its Liberty view (run s4); 0.07 mW more was meant to bring every SRAM
# to the 1.5 mW that the drop limit assumes at full access rate. Releases 1.0 to 1.3 kept this figure, which gave
# 1.476 mW an SRAM in releases 1.0 to 1.2 and 1.303 mW in release 1.3 (runs/repair.rst).
[power]
macro_mw.fakeram7_256x32 = 0.07
