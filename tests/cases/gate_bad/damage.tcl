# Planted faults for the placement gate: one SRAM moved onto its neighbour and one supply pin cut off

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
# The SRAMs alternate in orientation, so the moved one takes its neighbour's as well, or the two would only abut
set target [lindex $srams 1]
[lindex $srams 0] setPlacementStatus PLACED
[lindex $srams 0] setOrient [$target getOrient]
[lindex $srams 0] setLocation [[$target getBBox] xMin] [[$target getBBox] yMin]
[lindex $srams 0] setPlacementStatus FIRM
[[lindex $srams 2] findITerm VDD] disconnect
write_db $::env(RESULTS_DIR)/gate_bad.odb
