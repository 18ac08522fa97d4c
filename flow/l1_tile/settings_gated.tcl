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
# setup by up to 31 ps through three of them. The change round takes every hold buffer out and repairs hold again
# on the extracted wires.
set eco_rebuild_hold 1

# The change round moves clock branches that end more than this after the registers' mean up one level (ps). The
# routed tile of release 1.0 spread its registers from 10 ps before its mean to 19 ps after it.
set eco_branch_advance 20
