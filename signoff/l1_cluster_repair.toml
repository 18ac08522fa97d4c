# l1_cluster of release 1.4: the APB block's reset handshake and the test-mode reset repaired, as a change on the
# routed block of release 1.3, with the repaired tile
include = ["signoff/l1_cluster.limits.toml", "signoff/l1_cluster.power.toml", "signoff/l1_cluster.common.toml"]
design = "build/repair/design.json"

[vars]
tile = "build/repair/l1_tile/l1_tile"

# The repaired RTL's synthesis, and the changed block
[files]
synth = "build/repair/l1_cluster/synth.v"
def = "build/repair/l1_cluster/final.def"
gds = "build/repair/l1_cluster/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "l1_tile"
lef = "$tile.lef"
gds = "build/repair/l1_tile/final.gds"
lib = { slow = "${tile}_slow.lib", typical = "${tile}_typical.lib", fast = "${tile}_fast.lib" }
report = "build/signoff/l1_tile_repair/report.json"

# The change is judged against the block of release 1.3 that make builds from the same checkout. Ports, pins,
# outline, every cell's place and the clock tree are kept; only the new cells of the APB block's cones and the
# tie cells are placed.
[frozen]
start = "build/gated/l1_cluster/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new register joins the tree at the leaf net of its chain neighbour, and the gates of the APB block's old
# cones that no longer drive anything are removed (run rb3). Nothing else changes place or tree.
except = [
    "u_apb_regs.idle_q$_DFFE_PP_", "_17337_", "_17602_", "_17608_", "_18148_", "_18149_", "_18171_", "eco_lock_2",
    "eco_lock_6", "eco_lock_7", "eco_lock_8", "eco_lock_9", "eco_lock_10", "eco_lock_11", "eco_lock_14",
    "eco_lock_15", "eco_lock_16", "eco_lock_17", "eco_lock_18", "eco_lock_19", "eco_lock_20", "eco_lock_21",
    "eco_lock_22", "eco_lock_23", "eco_lock_24", "eco_lock_25", "eco_lock_26", "eco_lock_27", "eco_lock_28",
    "eco_lock_29", "eco_lock_30", "eco_lock_31", "eco_lock_32", "eco_lock_33", "eco_lock_34", "eco_lock_35",
    "eco_lock_36", "eco_lock_37", "eco_lock_39", "eco_lock_40", "eco_lock_41", "eco_lock_42", "eco_lock_43",
    "eco_lock_44", "eco_lock_45", "eco_lock_46", "eco_lock_47", "eco_lock_48", "eco_lock_49", "eco_lock_50",
    "eco_lock_51", "eco_lock_52", "eco_lock_53", "eco_lock_54", "eco_lock_55", "eco_lock_56", "eco_lock_57",
    "eco_lock_58", "eco_lock_59", "eco_lock_60", "eco_lock_61", "eco_lock_62", "eco_lock_63", "eco_lock_64",
    "eco_lock_65", "eco_lock_66", "eco_lock_67", "eco_lock_68", "eco_lock_69", "eco_lock_70", "eco_lock_71",
    "eco_lock_72", "eco_lock_73", "eco_lock_74", "eco_lock_75", "eco_lock_76", "eco_lock_77", "eco_lock_78",
    "eco_lock_79", "eco_lock_80", "eco_lock_82", "eco_lock_85", "eco_lock_86", "eco_lock_87", "eco_lock_88",
    "eco_lock_89", "eco_lock_90", "eco_lock_91", "eco_lock_92", "eco_lock_93", "eco_lock_94", "eco_lock_95",
    "eco_lock_96", "eco_lock_98", "eco_lock_99", "eco_lock_leaf_10", "eco_lock_leaf_14", "eco_lock_leaf_15",
    "eco_lock_leaf_16", "eco_lock_leaf_18", "eco_lock_leaf_38"
]
reason = "release 1.4 replaces the APB block's handshake cones on the routed block of release 1.3; the new register joins the tree and the gates of the old cones that no longer drive anything are removed"

# Size of the change. The patched synthesis gives 105 gates and one register in the 30 changed cones, each of
# their 48 leaves can take one inverter where the block holds it only inverted near the APB block (14 in run rb3),
# and four pins take a tie cell: 158. The old cones held 104 gates, of which those that still drive another cone
# stay (100 removed in rb3). The stage routed again the 192 nets whose pins changed in rb3, and the router moved
# neighbours to make way: sign-off counted 326 rewired nets on the layout of rb2, whose stage routed 191. The bound
# is 400, about 1.2 times that.
[[goal]]
figure = "cells_added"
max = 158

[[goal]]
figure = "cells_removed"
max = 104

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

# Faults that the bench must catch: the handshake of release 1.3, which re-arms after a second short reset before
# the pclk side has seen it, and ports that stay open through a reset in test mode
[[fault]]
patch = "tests/faults/apb_early_rearm.patch"
fails = "bench:run/test=reset_clk,apb_rereset"

[[fault]]
patch = "tests/faults/test_mode_ports_open.patch"
fails = "bench:run/test=test_reset,subword"

# Power targets of release 1.3, which release 1.4 keeps: at most 103.66 mW outside the SRAMs, 90% of release
# 1.1's 115.176 mW (run s26). The eight tiles' SRAMs draw 8 x 24.209 = 193.673 mW at the workload with the 0.28 mW
# that each SRAM carries for the drop analysis (the tile's run rs1), so the block's power outside them is its power
# less that figure.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - 193.673"
max = 103.66

# The block's power at most 292.7 mW as in releases 1.2 and 1.3, whose SRAMs carried 0.07 mW each: 128 SRAMs at
# 0.21 mW more than that add 26.88 mW to power_mw, which this figure takes out again.
[[goal]]
figure = "power_as_release_1_3_mw"
value = "power_mw - 26.88"
max = 292.7

[[goal]]
figure = "leakage_power_mw"
max = 0.2958
