Layout runs
===========

One row for each run that decided something, ``t`` for the tile and ``c``
for the top. Setup is at the slow corner (SS), hold at the worst of SS and
FF, both with the functional constraints and in ps. Overflow is the global
router's count of overfull gcell edges, DRC the detailed router's markers at
its end, and area the cells and SRAMs of the tile, or the top's own cells.
Records with the reports, diagnosis and fix are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ``t1``
     - first floorplan: 7.0 um pin channels, bands 30 : 40 : 30, density 0.55, routing adjustments 0.2 to 0.5
     - global route, stopped
     - -11.4 (tree)
     - -182 (tree)
     - -12.8 (tree)
     - 47,933
     -
     - 9,286
     - ``tile_congestion.rst``
   * - ``t2``
     - no routing adjustment
     - global route
     -
     -
     -
     - 17
     -
     - 9,286
     - ``tile_congestion.rst``
   * - ``t3``
     - 9.5 um pin channels
     - detailed route, stopped
     - -8.1 (tree)
     - -175 (tree)
     - -8.8 (tree)
     - 38
     - 65,483
     - 9,280
     - ``tile_congestion.rst``
   * - ``t4``
     - placement density 0.42
     - detailed route, stalled
     - 0.0 (tree)
     - 0 (tree)
     - -13.8 (tree)
     - 0
     - 1,588
     - 9,280
     - ``tile_congestion.rst``
   * - ``t5``
     - new tile netlist (3,565 registers)
     - global route, stopped
     - -99.9
     - -3,979
     - -14.2
     - 0
     -
     -
     - ``tile_timing.rst``
   * - ``t6``
     - setup repair again after the hold repair
     - detailed route, stalled
     - -75.4 (global route)
     - -3,831
     - 1.5
     - 0
     - 2,392
     - 9,480
     - ``tile_timing.rst``
   * - ``t7``
     - bands 25 : 50 : 25, density 0.38
     - change round, GDS, views
     - -34.0
     - -2,326
     - 0.2
     - 0
     - 0
     - 9,691
     - ``tile_congestion.rst``, ``tile_timing.rst``; rule check failed on 13 clock trunks
   * - ``t8``
     - clock trunks held to M4 and M5 by net
     - change round, GDS, views, rule check
     - -40.5
     - -3,242
     - -0.1
     - 0
     - 0
     - 9,678
     - ``tile_timing.rst``
   * - ``t9``
     - earliest arrival of 60 ps on the crossbar inputs (constraints)
     - change round, GDS, views, rule check
     - -34.7
     - -114
     - 7.9
     - 0
     - 0
     - 9,613
     - ``tile_timing.rst``
   * - ``t10``
     - constraints read again once the parasitics are in, at every stage
     - change round, GDS, views, rule check
     - -27.8
     - -93
     - 8.0
     - 0
     - 0
     - 9,611
     - ``tile_timing.rst``
   * - ``t11``
     - RTL of the registered ready and valid outputs; change round as a scripted stage
     - change round, GDS, views
     - -8.4
     - -17
     - 8.8
     - 0
     - 0
     - 9,546
     - ``doc/tile_layout.rst`` (change round)
   * - ``c1``
     - top placed on the views of ``t10``
     - placement
     - -132.5
     - -335
     -
     -
     -
     - 2,334
     - ``top_placement.rst``
   * - ``c2``
     - crossbar fenced into the spine and the west channel (best of four variants)
     - placement
     - -225.0
     - -17,365
     -
     -
     -
     -
     - ``top_placement.rst``
   * - ``c3``
     - repair at 20% of area for 1% of period
     - placement
     - -74.7
     - -119
     -
     -
     -
     - 2,377
     - ``top_placement.rst``
   * - ``c4``
     - clock tree and routing
     - global route, stopped
     - -257.8 (global route)
     - -90,530
     - -52.2
     - 193
     -
     -
     - ``top_clock_route.rst``
   * - ``c5``
     - no crosstalk buffers over the tiles
     - change round, GDS, rule check
     - -15.2
     - -108
     - 7.8
     - 0
     - 0
     - 3,769
     - ``top_clock_route.rst``; 32,306 cells, over the ceiling of 30,000
   * - ``c6``
     - tile clock pins aimed at the top's registers; hold repaired on extracted wires only
     - detailed route, stalled
     - -150.8 (global route)
     - -9,895
     -
     - 0
     - 13,575
     -
     - ``top_clock_route.rst``
   * - ``c7``
     - RTL of the registered ready and valid outputs on tile ``t11``; a buffer on every port
     - change round, GDS, rule check
     - -17.6
     - -38
     - 6.1
     - 0
     - 0
     - 3,381
     - ``top_clock_route.rst``; 27,497 cells
   * - ``c8``
     - tile tree read from the tile's view, offset 20 ps
     - change round, GDS, rule check
     - -16.4
     - -22
     - 8.8
     - 0
     - 0
     - 3,359
     - ``top_clock_route.rst``; 28,221 cells
   * - ``s1``
     - whole sign-off run of the tile of ``t10``
     - sign-off, FAIL
     - -5.9
     - -6
     - -33.6 (shift)
     - 0
     - 0
     - 9,416
     - ``signoff_first.rst``
   * - ``s2``
     - whole sign-off run of the tile of ``t11``
     - sign-off, FAIL
     - -8.7
     - -17
     - 8.5
     - 0
     - 0
     - 9,351
     - ``signoff_first.rst``
   * - ``s3``
     - whole sign-off run of the top of ``c8``
     - sign-off, FAIL
     - see ``signoff_first.rst``
     -
     - -14.0 (shift)
     - 0
     - 0
     - 3,359
     - ``signoff_first.rst``
   * - ``t12``
     - RTL frozen at ``f95ad09``: ``tgt`` data on the free clock
     - change round, GDS, views, rule check
     - 0.0
     - 0
     - 10.8
     - 0
     - 0
     - 9,390
     - ``signoff_first.rst``
   * - ``c9``
     - top on ``t12``, scan ports with 200 ps in ``func``
     - change round, GDS, rule check
     - -8.4
     - -11
     - 6.8
     - 0
     - 0
     - 3,817
     - ``top_grid_drc.rst``; 32,246 cells
   * - ``s4``
     - whole sign-off run of the tile of ``t12``
     - sign-off, FAIL (mutants)
     - 7.9
     - 0
     - 10.1
     - 0
     - 0
     - 9,390
     - ``signoff_first.rst``
   * - ``s5``
     - whole sign-off run of the top of ``c9``
     - sign-off, FAIL (ir, drc, electrical)
     - -15.4
     - -28
     - 6.4
     - 0
     - 35,501
     - 3,817
     - ``top_grid_drc.rst``
   * - ``s6``
     - ``s4`` again, each SRAM at 1.5 mW, figures recorded
     - sign-off, OPEN (mutants)
     - 7.9
     - 0
     - 10.1
     - 0
     - 0
     - 9,390
     - ``signoff.csv``
   * - ``s7``
     - ``s5`` again, on the tile's run ``s6``, figures recorded
     - sign-off, FAIL (ir, drc, electrical)
     - -15.4
     - -28
     - 6.4
     - 0
     - 35,501
     - 3,817
     - ``top_grid_drc.rst``, ``signoff.csv``
   * - ``t13``
     - supply pins only where the top's M8 straps land (rows every 4.11 um); RTL with the reset bypass wrapper (top only)
     - change round, GDS, views
     - -2.8
     -
     - 11.5
     - 0
     - 0
     - 9,577
     - ``top_supply_pins.rst``
   * - ``c10``
     - top on ``t13``: M8 straps on the tiles' pin rows at 8.22 um, stacks of eight cuts at 0.078 um, grid drop run
     - change round, GDS, grid drop 1.02%
     - 4.0
     -
     - 5.6
     - 0
     - 0
     - 3,798
     - ``top_supply_pins.rst``
   * - ``s8``
     - whole sign-off run of the tile of ``t13``
     - sign-off, FAIL (electrical: 1 pin at 322 ps on a test_mode net; record)
     - 1.1
     - 0
     - 10.9
     - 0
     - 0
     - 9,383
     - ``top_supply_pins.rst``
   * - ``s9``
     - drop and DRC of the top of ``c10`` (``--only ir,drc``)
     - sign-off, both pass (only the stale pending rows fail); the drop counted the top's own 5.2 mW only
     -
     -
     -
     -
     - 0
     -
     - ``top_supply_pins.rst``
   * - ``t14``
     - repair rounds lift ``test_mode`` as well as ``scan_en``; change round with a 5 ps setup margin
     - change round, GDS, views
     - 1.6
     -
     - 7.2
     - 0
     - 0
     - 9,526
     -
   * - ``c11``
     - top on ``t14``: host port registers brought to the tiles' register arrival, 10 ps setup margin in the change round
     - global route, FAIL (GRT-0232 after the repair on its wires)
     - -336.9 (global route)
     - -60,490
     - -27.4
     - 22,068
     -
     -
     - ``top_supply_pins.rst``
   * - ``c12``
     - channel straps every 5.376 um instead of 1.536 um
     - change round, GDS, grid drop 1.69%
     - 0.2
     -
     - 4.6
     - 0
     - 0
     - 4,445
     - ``top_supply_pins.rst``
   * - ``s10``
     - sign-off of the tile of ``t14`` without the bench's checks (``--only`` the layout, timing and logic checks)
     - sign-off, 21 pass
     - 4.7
     - 0
     - 9.0
     - 0
     - 0
     - 9,526
     - ``top_supply_pins.rst``
   * - ``s11``
     - the same on the top of ``c12``
     - sign-off, OPEN (setup -1.1 ps on a host input; two ports without a buffer)
     - -1.1
     - -1
     -
     - 0
     -
     - 4,445
     - ``top_closure.rst``
   * - ``c13``
     - every port keeps its buffer; the change round takes out the 119 hold buffers of earlier stages
     - change round, GDS, grid drop 1.31%
     - 9.6
     -
     - 6.0
     - 0
     - 0
     - 4,240
     - ``top_closure.rst``
   * - ``c14``
     - the change round takes the delay buffer off tile pins 3 and 7, 36 ps behind the median once extracted
     - change round, GDS
     - 8.5
     -
     - 5.5
     - 0
     - 0
     - 4,251
     - ``top_closure.rst``
   * - ``s12``
     - layout sign-off of the top of ``c13``
     - stopped before DRC; timing, electrical and crossings pass
     -
     -
     -
     -
     -
     - 4,240
     - ``top_closure.rst``
   * - ``s13``
     - layout sign-off of the top of ``c14``
     - sign-off, 21 of 21 checks pass (``--only``)
     - 4.4
     - 0
     - 4.0
     - 0
     - 0
     - 3,926
     - ``top_closure.rst``
   * - ``s14``
     - whole sign-off run of the tile of ``t14``, figures recorded
     - sign-off, OPEN (mutants)
     - 4.7
     - 0
     - 9.0
     - 0
     - 0
     - 9,526
     - ``signoff.csv``
   * - ``s15``
     - whole sign-off run of the top of ``c14``, figures recorded
     - sign-off, OPEN (levels); mutants 26 of 30; its drop of 0.43% counted the top's own 6.4 mW only, since the tile's run on the same GDS had not ended
     - 4.4
     - 0
     - 4.0
     - 0
     - 0
     - 3,926
     - ``signoff.csv``
   * - ``s16``
     - ``make signoff`` from a clean checkout of ``dead6db``: both levels rebuilt to GDS and views in 51.5 min, with the rule check, the grid drop run, sign-off and the own checks
     - tile OPEN (mutants, record 21 of 21); top FAIL (record: power 310.6 mW against the 6.4 mW that ``s15`` wrote) and OPEN (levels); flat timing fails
     - 4.4
     - 0
     - 4.0
     - 0
     - 0
     - 3,926
     - ``signoff.csv``
   * - ``s17``
     - power and drop of the top of ``c14`` again, with the tile's run ``s14`` in place, recording the power
     - sign-off, both pass: 310.6 mW, drop 0.68% VDD and 1.05% VSS
     -
     -
     -
     -
     -
     -
     - ``signoff.csv``
   * - ``c15``
     - top on the RTL whose APB clk side waits for the pclk side's echo
     - change round, GDS, views; flat latency 595.7 ps (limit 590)
     - 8.9
     -
     - 1.3
     - 0
     - 0
     -
     - ``top_closure.rst``
   * - ``c16``
     - tile pins aimed at the top's register balance without the 20 ps offset
     - change round, GDS, views; flat latency 578.1 ps, skew 62.4 ps, flat timing passes
     - 15.4
     -
     - 9.0
     - 0
     - 0
     - 3,959
     - ``top_closure.rst``
   * - ``s18``
     - whole sign-off run of the tile of ``t14`` with the new checks of the bench
     - sign-off, FAIL only on the stale mutant pending row (29 of 30 caught)
     - 4.7
     - 0
     - 9.0
     - 0
     - 0
     - 9,526
     - ``signoff.csv``
   * - ``s19``
     - ``s18`` again without that row, figures recorded
     - sign-off, PASS (27 checks)
     - 4.7
     - 0
     - 9.0
     - 0
     - 0
     - 9,526
     - ``signoff.csv``
   * - ``s20``
     - whole sign-off run of the top of ``c16`` on the tile's run ``s19``, figures recorded
     - sign-off, PASS (29 checks); drop 0.81%, mutants 29 of 30
     - 7.2
     - 0
     - 9.0
     - 0
     - 0
     - 3,633
     - ``signoff.csv``
   * - ``s21``
     - ``make signoff`` from a clean checkout of commit ``49d5230``: both levels rebuilt, 42.2 min
     - sign-off, PASS at both levels (28 and 29 checks), own checks pass; every figure as in ``s19`` and ``s20``
     - 7.2
     - 0
     - 9.0
     - 0
     - 0
     - 3,633
     - ``clean_signoff.rst``
   * - ``c17``
     - host and core inputs repaired for hold 10 ps early, against the whole block's mean clock arrival
     - change round, GDS, views; flat hold at FF +6.1 ps with sign-off's parasitics (``c16``: -0.3)
     - 15.4
     -
     - 8.7
     - 0
     - 0
     - 3,643
     - ``clean_signoff.rst``
   * - ``s22``
     - ``make signoff`` from a clean checkout of commit ``e75f8cf``, with ``c17`` and the hand-off views, 59.3 min
     - sign-off, PASS at both levels (28 and 29 checks), own checks pass; the block's view run and the hand-off SPEF copy wrote one file, in make's order
     - 7.2
     - 0
     - 7.5
     - 0
     - 0
     - 3,643
     - ``clean_signoff.rst``
   * - ``s23``
     - ``--release`` runs of both levels on the layouts of ``s22``
     - release, PASS at both levels
     - 7.2
     - 0
     - 7.5
     - 0
     - 0
     - 3,643
     - ``clean_signoff.rst``
   * - ``s24``
     - ``make signoff`` from a clean checkout of commit ``4a9c3f8``, 53.0 min
     - sign-off, PASS at both levels (28 and 29 checks), own checks pass; every figure as in ``s22``
     - 7.2
     - 0
     - 7.5
     - 0
     - 0
     - 3,643
     - ``clean_signoff.rst``
   * - ``s25``
     - ``--release`` runs of both levels on the layouts of ``s24``
     - release, PASS at both levels (28 and 29 checks)
     - 7.2
     - 0
     - 7.5
     - 0
     - 0
     - 3,643
     - ``clean_signoff.rst``
   * - ``e1``
     - release 1.1: the LOCK register patched into the routed block of ``s24``'s build (115 cells added, 70 removed, none moved, 292 nets routed again)
     - sign-off of the changed block, PASS (31 checks); own checks pass
     - 7.2
     - 0
     - 7.5
     - 0
     - 0
     - 3,647
     - ``lock_eco.rst``
   * - ``s26``
     - ``make signoff`` from a clean checkout of commit ``3118a48`` (release 1.1), 105.3 min
     - sign-off, PASS for the tile, the block of 1.0 and the changed block (28, 29 and 31 checks), own checks of both blocks pass; every figure as in ``s24`` and ``e1``
     - 7.2
     - 0
     - 7.5
     - 0
     - 0
     - 3,647
     - ``clean_signoff.rst``
   * - ``s27``
     - ``--release`` run of the changed block of ``s26``
     - release, PASS (31 checks), 39.4 min
     - 7.2
     - 0
     - 7.5
     - 0
     - 0
     - 3,647
     - ``clean_signoff.rst``
   * - ``r1``
     - release 1.2, tile: power recovery of the router's repair, 20 ps setup margin, incremental routing
     - the repair took its changes back
     - 1.6
     - 0
     - 7.2
     -
     - 0
     -
     - ``power_recovery.rst``
   * - ``r2``
     - as ``r1`` with a 5 ps margin (4,202 cells sized or swapped)
     - routed; ``p1``, sign-off's power check alone: 37.175 mW
     - -19.6
     -
     - 8.1
     -
     - 0
     -
     - ``power_recovery.rst``
   * - ``r3``
     - ``r2`` with restore rounds (46 cells back)
     - routed; SS hold 0.33 ps below the start
     - 5.4
     - 0
     - 8.0
     -
     - 0
     -
     - ``power_recovery.rst``
   * - ``r4``
     - ``r3`` at SS, TT and FF, with 53 clock leaves from BUFx12 to BUFx4f
     - routed; the port budgets' reference register moved
     - -1.0
     -
     - 7.8
     -
     - 0
     -
     - ``power_recovery.rst``
   * - ``r5``
     - ``r3`` at SS, TT and FF, restoring below each corner's start
     - routed; the reference register moved with the rerouted wires
     - -0.9
     -
     - 7.9
     -
     - 0
     -
     - ``power_recovery.rst``
   * - ``r6``
     - threshold voltage only, no wire moves: 2,293 cells to RVT
     - recovered tile; every worst slack as at the start
     - 1.7
     - 0
     - 7.3
     -
     - 0
     -
     - ``power_recovery.rst``
   * - ``r7``
     - sign-off of the tile of ``r6`` (``signoff/l1_tile_recover.toml``)
     - FAIL in goals only: shift setup at SS 6.893 ns against 7.021; 37.269 mW
     - 4.7
     - 0
     - 9.0
     - 0
     - 0
     - 3,714
     - ``power_recovery.rst``
   * - ``r8``
     - ``r6`` with port cones traced through disabled arcs and the shift mode timed: 1,660 cells to RVT
     - recovered tile; every worst slack of both modes as at the start
     - 1.7
     - 0
     - 7.3
     -
     - 0
     -
     - ``power_recovery.rst``
   * - ``r9``
     - sign-off of the tile of ``r8`` (``--record``)
     - PASS (29 checks), 37.285 mW; superseded by ``r14``
     - 4.7
     - 0
     - 9.0
     - 0
     - 0
     - 3,714
     - ``power_recovery.rst``
   * - ``r10``
     - sign-off of the block of release 1.1 with the tile of ``r8`` and the top unchanged
     - stopped: ``frozen`` refuses a start equal to the final layout
     -
     -
     -
     -
     -
     -
     - ``power_recovery.rst``
   * - ``c1`` to ``c6``
     - the top's own cells to RVT on the block of release 1.1; ``c5`` holds the fan-in cones of the nets near a limit, ``c6`` the block's port paths too: 4,341 of 5,401 free cells
     - ``c1`` -0.38 ps at SS on unchanged cells (slews of side inputs), ``c3`` stopped (shift constraints read over the functional ones), ``c4`` -0.04 ps, ``c5`` flat check -12.6 ps on a block port, ``c6`` every worst slack as at the start
     - 15.4
     - 0
     - 8.7
     -
     - 0
     -
     - ``power_recovery.rst``
   * - ``r11`` to ``r13``
     - the tile's stage with the same holds; ``r13``: 801 of 833 free cells to RVT
     - every worst slack as at the start
     - 1.7
     - 0
     - 7.3
     -
     - 0
     -
     - ``power_recovery.rst``
   * - ``r14``
     - sign-off of the tile of ``r13`` (``--record``); its ``--release`` run passed too (30 checks)
     - PASS (29 checks), 37.316 mW; superseded by ``r17``
     - 4.7
     - 0
     - 9.0
     - 0
     - 0
     - 3,714
     - ``power_recovery.rst``
   * - ``r15``
     - sign-off of the block of ``c6`` with the tile of ``r13`` (``--record``)
     - FAIL in goals: SS setup 5.985 ps against 7.217, and the power targets (303.93 mW)
     - 6.0
     - 0
     - 7.5
     - 0
     - 0
     - 3,647
     - ``power_recovery.rst``
   * - ``r16``, ``c7``
     - both stages timed on the start's hand-off parasitics
     - tile 806 of 821 free cells, top 4,333 of 5,372; every worst slack of both stages as at the start
     -
     -
     -
     -
     - 0
     -
     - ``power_recovery.rst``
   * - ``r17``
     - sign-off of the tile of ``r16`` (``--record``)
     - PASS (29 checks), every goal; 37.316 mW; superseded by ``r20``
     - 4.7
     - 0
     - 9.0
     - 0
     - 0
     - 3,714
     - ``power_recovery.rst``
   * - ``r18``
     - sign-off of the block of ``c7`` with the tile of ``r16`` (``--record``; a first start beside ``r17`` found no tile report and was stopped)
     - FAIL: minimum period of the tiles' clock pins at SS -4.4 ps (the tile view's 1180.4 ps), and the power targets
     - 7.2
     - 0
     - 7.5
     - 0
     - 0
     - 3,647
     - ``power_recovery.rst``
   * - ``r19``, ``c8``
     - both stages keep the worst slack between registers on the hand-off and the router's parasitics
     - tile 615 changed (717 swapped, 102 restored), top 4,168 (4,333 swapped, 165 restored); every worst slack of both stages as at the start; the tile views state the minimum periods of release 1.0
     -
     -
     -
     -
     - 0
     -
     - ``power_recovery.rst``
   * - ``r20``
     - sign-off of the tile of ``r19`` (``--record``)
     - PASS (29 checks), every goal; 37.320 mW; the minimum period of release 1.0 at every corner
     - 4.7
     - 0
     - 9.0
     - 0
     - 0
     - 3,714
     - ``power_recovery.rst``
   * - ``r21``
     - sign-off of the block of ``c8`` with the tile of ``r19`` (``--record``)
     - OPEN: every check passes but the two power goals, which stand in ``signoff/pending``; 303.966 mW, 114.982 outside the SRAMs
     - 7.2
     - 0
     - 7.5
     - 0
     - 0
     - 3,647
     - ``power_recovery.rst``
   * - ``r22``
     - ``--release`` run of the tile of ``r19``
     - release, PASS (30 checks)
     - 4.7
     - 0
     - 9.0
     - 0
     - 0
     - 3,714
     - ``power_recovery.rst``
   * - ``s28``
     - ``make recover`` from a clean clone of commit ``454f715``, 10.4 min
     - recovered DEF files, netlists, the tile's LEF and slow view identical to ``r19`` and ``c8``
     -
     -
     -
     -
     -
     -
     - ``power_recovery.rst``
   * - ``s29``
     - in the clone of ``s28``: ``make recover-views``, then sign-off of both recovered levels, 41.0 min
     - tile PASS (29 checks); block OPEN, every check passed but the two power goals; figures as in ``r20`` and ``r21``
     - 7.2
     - 0
     - 7.5
     - 0
     - 0
     - 3,647
     - ``power_recovery.rst``
   * - ``s30``
     - ``make signoff`` from a clean checkout of commit ``b5080f4`` (release 1.2), 326.0 min (19,558 s)
     - sign-off: PASS for the tile, the block of 1.0, the changed block and the recovered tile (28, 29, 31 and 29 checks); recovered block OPEN on its two power goals only; every own check of the three blocks passes, the proofs of the changed and recovered netlists among them; every recorded figure as in ``s26``, ``r20`` and ``r21``
     - 7.2
     - 0
     - 7.5
     - 0
     - 0
     - 3,647
     - ``clean_signoff.rst``
   * - ``r23``
     - ``--release`` run of the recovered block of ``s30``
     - release, FAIL on the two open power goals only (30 checks passed, ``lock`` among them), 84.3 min
     - 7.2
     - 0
     - 7.5
     - 0
     - 0
     - 3,647
     - ``clean_signoff.rst``
   * - ``g19``
     - release 1.3 tile from the committed scripts: clock gates of ``eco/gating/``, BUFx12 root and BUFx6f leaves, four change rounds with clock moves in the first two
     - routed, change rounds
     - +5.5
     - 0
     - +7.2
     -
     - 0
     -
     - ``clock_gating.rst``
   * - ``g20``
     - threshold-voltage recovery of ``g19`` with the port paths held (955 cells to RVT); its sign-off run
     - sign-off FAIL: leakage 2.1353 mW against 2.1295
     -
     -
     -
     -
     -
     -
     - ``clock_gating.rst``
   * - ``g21``
     - recovery with the port paths free (2,492 cells to RVT); its sign-off run
     - sign-off FAIL: one pin at 329.5 ps against 320 (``electrical``)
     - +6.8
     - 0
     - +6.3
     -
     -
     -
     - ``clock_gating.rst``
   * - ``g22``
     - recovery also gives back the driver of a pin over a slew or load limit (2,491 cells to RVT)
     - recovered tile
     -
     -
     -
     -
     -
     -
     - ``clock_gating.rst``
   * - ``g23``
     - ``signoff run signoff/l1_tile_gated.toml -j 4 --record`` on ``g22``
     - SIGNOFF PASS, 29 checks; 32.560 mW, 11.710 mW outside the SRAMs
     - +6.1
     - 0
     - +6.2
     -
     - 0
     - 9,578
     - ``clock_gating.rst``
   * - ``gt1``
     - block of release 1.2 with the tile of ``g19``: one change round at a 5 ps hold margin
     - routed block
     -
     -
     -
     -
     -
     -
     - ``clock_gating.rst``
   * - ``gt2``
     - up to three change rounds, hold repaired only where it fails
     - routed block; flat check FAIL, hold -5.5 ps at FF
     - +9.7
     - 0
     - +7.4
     -
     -
     -
     - ``clock_gating.rst``
   * - ``gt4``
     - outputs repaired for hold as if captured 55 ps later (2,255 hold buffers)
     - routed block, taken back
     -
     -
     -
     -
     -
     -
     - ``clock_gating.rst``
   * - ``gt5``
     - as ``gt2`` on the views of ``g22``; partial sign-off (``power``, ``goals``, ``frozen``, ``slack``)
     - routed block
     - +9.6
     - 0
     - +8.7
     -
     -
     -
     - ``clock_gating.rst``
   * - ``g24``
     - commit ``8003f2e`` rebuilt on another machine: ``make gated-tile`` gave ``g22`` again; ``signoff run signoff/l1_tile_gated.toml -j 4``
     - SIGNOFF PASS, 30 checks, 28.4 min; every figure of ``g23``
     - +6.1
     - 0
     - +6.2
     -
     - 0
     - 9,578
     - ``clock_gating.rst``
   * - ``gt6``
     - ``make gated-top`` of commit ``8003f2e`` on the views of ``g24``
     - routed block; flat check FAIL, hold -5.5 ps at FF on 34 core response outputs
     - +9.7
     - 0
     - +7.4
     -
     -
     -
     - ``clock_gating.rst``
   * - ``gt7``
     - host and core outputs repaired for hold with the 10 ps offset of the inputs (36 hold buffers)
     - routed block; flat check PASS, hold +0.1 ps at FF
     - +9.9
     - 0
     - +3.0 (with the offset)
     -
     -
     - 3,650.5
     - ``clock_gating.rst``
   * - ``gb1``
     - ``signoff run signoff/l1_cluster_gated.toml -j 4 --record`` on ``gt7``
     - SIGNOFF PASS, 30 checks, 68.9 min; 265.898 mW, 99.105 mW outside the SRAMs
     - +2.9
     - 0
     - +7.4
     -
     - 0
     - 3,650.5
     - ``clock_gating.rst``
   * - ``g25``
     - ``--release`` run of the tile of ``g24``
     - release PASS, 30 checks, 35.2 min
     - +6.1
     - 0
     - +6.2
     -
     - 0
     - 9,578
     - ``clock_gating.rst``
   * - ``gb2``
     - ``--release`` run of the block of ``gb1``
     - release PASS, 31 checks, 65.6 min
     - +2.9
     - 0
     - +7.4
     -
     - 0
     - 3,650.5
     - ``clock_gating.rst``
   * - ``s31``
     - ``make signoff`` from a clean clone of commit ``3e86ba2`` (release 1.3's build inputs and configurations), 118.1 min (7,088 s)
     - tile PASS (29 checks); block FAIL on ``record`` alone (no row yet for it in that commit), 29 checks passed, 21 figures equal to ``gb1``'s; every own check passes; every DEF at its recorded digest
     - +2.9
     - 0
     - +7.4
     -
     - 0
     - 3,650.5
     - ``clean_signoff.rst``
   * - ``gb3``
     - the block's sign-off run repeated on the layouts of ``s31``, the clone at commit ``b39ff48``
     - SIGNOFF PASS, 30 checks, 32.4 min; ``record`` 23 of 23
     - +2.9
     - 0
     - +7.4
     -
     - 0
     - 3,650.5
     - ``clean_signoff.rst``
   * - ``p1``
     - ``signoff run signoff/l1_tile_repair.toml --only power,ir`` on the tile of ``rt1``, each SRAM at 0.30 mW above its Liberty figure
     - power 36.24 mW, drop 0.407%; the SRAMs draw 1.226 to 1.244 mW at the workload from their Liberty view
     -
     -
     -
     -
     -
     -
     - ``repair.rst``
   * - ``rt1``
     - release 1.4 on the routed tile of release 1.3: ``test_mode`` tied low at its four gates (``flow/l1_tile/repair.tcl``)
     - routed, 4 cells added, 5 nets routed again
     - +5.5 (stage)
     - 0
     - +7.2 (stage)
     -
     - 0
     - 9,578
     - ``repair.rst``
   * - ``rb1``
     - release 1.4 on the routed block of release 1.3: the APB block's changed cones and the top's ``test_mode`` tie-off (``flow/l1_cluster/repair.tcl``)
     - routed; the new cones took the local reset from its register across the block
     - -65.9 (stage)
     -
     - +8.7 (stage)
     -
     - 0
     -
     - ``repair.rst``
   * - ``rb2``
     - ``rb1`` with the local reset's leaf taken as the inverse of its tied bypass's output, beside the APB block
     - routed, 126 cells added, 100 removed, 191 nets routed again
     - +9.9 (stage)
     - 0
     - +8.7 (stage)
     -
     - 0
     - 3,652.1
     - ``repair.rst``
   * - ``rb3``
     - ``rb2`` with the APB block's wait for the request to fall after a ``clk`` reset (one new register)
     - routed, 124 cells added, 100 removed, 192 nets routed again
     - +9.9 (stage)
     - 0
     - +8.7 (stage)
     -
     - 0
     - 3,652.1
     - ``repair.rst``
   * - ``rs1``
     - ``signoff run signoff/l1_tile_repair.toml -j 8 --record`` on ``rt1``
     - SIGNOFF PASS, 29 checks, 19.0 min; 35.920 mW, 11.710 mW outside the SRAMs, drop 0.407%
     - +6.1
     - 0
     - +6.2
     -
     - 0
     - 9,578
     - ``repair.rst``
   * - ``rs2``
     - ``signoff run signoff/l1_cluster_repair.toml -j 8 --record`` on ``rb3``
     - SIGNOFF PASS, 31 checks, 37.7 min; 292.779 mW (265.899 at release 1.3's SRAM figure), 99.106 mW outside the SRAMs, drop 0.79%
     - +2.9
     - 0
     - +7.5
     -
     - 0
     - 3,652.1
     - ``repair.rst``
   * - ``rs3``
     - ``--release`` run of the tile of ``rs1``
     - release PASS, 30 checks, 30.2 min (-j 4)
     - +6.1
     - 0
     - +6.2
     -
     - 0
     - 9,578
     - ``repair.rst``
   * - ``rs4``
     - ``--release`` run of the block of ``rs2``
     - release PASS, 32 checks, 49.8 min (-j 6); ``record`` 24 of 24
     - +2.9
     - 0
     - +7.5
     -
     - 0
     - 3,652.1
     - ``repair.rst``
   * - ``s32``
     - ``make signoff`` from a clean clone of commit ``a1d1b98`` (release 1.4's build inputs and configurations), 126.6 min (7,597 s)
     - tile SIGNOFF PASS (29 checks); block SIGNOFF PASS (31 checks, ``record`` 24 of 24); every own check passes; every DEF at its recorded digest
     - +2.9
     - 0
     - +7.5
     -
     - 0
     - 3,652.1
     - ``clean_signoff.rst``
