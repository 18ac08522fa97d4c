# Settings of the tile of release 1.3 that differ from release 1.0 (um, ps)

# Clock tree
# The tree builder puts the root buffer at the root of every gated net, so with 119 gates a BUFx24 root gave
# 93 of them; a BUFx12 serves. Leaves are BUFx6f in place of BUFx12. BUFx4f leaves drove too weakly, and the
# builder added a level (816 buffers, latest register 285 ps at SS after the tree, against 252 ps with BUFx6f).
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_tree_options {-sink_clustering_buffer BUFx6f_ASAP7_75t_SL}

# Repair (ps)
# The global router's clock estimate put the latest register at 361 ps, against 295 ps once routed and extracted,
# and hold repair on it added 1,137 buffers. On the routed tile the inputs rst_n and cfg_region_size then missed
# setup by up to 31 ps through three of them (run g10). Taking every hold buffer out in the change round and
# repairing again left slew violations where they had split loads (g11). Hold is repaired after the tree and then
# only on the extracted wires of the change rounds.
set groute_hold_repair 0

# The change rounds move clock branches that end more than eco_branch_advance ps after the registers' mean up one
# level; the routed tile of release 1.0 spread its registers from 10 ps before its mean to 19 ps after it. A
# branch moves at most one level a round, and a round whose changes the router can only close by routing every
# signal net anew leaves timing to the next, so up to four rounds follow, each on the wires of the one before.
set eco_branch_advance 20
set eco_rounds 4
# Clock moves in the first two rounds only. Moving a single branch in a round that had nothing else to repair cost
# the router a full signal reroute (g18, round 4), so later rounds repair timing on the tree as it stands.
set eco_move_rounds 2
# The register behind init_req_valid hung on a leaf 18 ps after the mean and missed the port's budget by 14 ps (g13):
# registers that start an output path within the setup margin move up a buffer too.
set eco_port_advance 1

# Power recovery
set recover_start "the routed tile of release 1.3"
