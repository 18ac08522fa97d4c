Power recovery of release 1.2
=============================

Release 1.2 takes power out of the signed-off layouts without giving any
margin away. ``flow/l1_tile/recover.tcl`` works on the routed tile of
release 1.0 (``make recover-tile``) and ``flow/l1_cluster/recover.tcl`` on
the changed block of release 1.1 with the recovered tile's views (``make
recover-top``), both in ``build/recover``. Runs ``r1`` to ``r6``, ``r8``,
``r11`` to ``r13``, ``r16`` and ``r19`` are trials of the tile's stage and
``c1`` to ``c8`` of the top's, ``p1`` is a sign-off power run of trial
``r2``, and ``r7``, ``r9``, ``r10``, ``r14``, ``r15``, ``r17``, ``r18``,
``r20`` to ``r22`` are sign-off runs. ``s28`` and ``s29`` ran in a clean
clone.

Where the power is
------------------

The breakdown comes from the sign-off runs of release 1.1's layouts in the
project folder (their figures equal those of run ``s26``), by
``scripts/power_breakdown.py``, which sorts sign-off's per-instance power
into cell classes. Clock tree cells are the buffers that drive a clock net
of the DEF, and the other classes follow the names that synthesis and the
repairs give. Power is at TT on the bench ``workload`` (mW).

.. list-table:: One tile of release 1.0 (37.332 mW: internal 26.950, switching 7.133, leakage 2.129)
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - SRAMs (with 0.07 mW each from ``power.macro_mw``: 23.623)
     - 16
     - 20.246
     - 0.194
     - 2.062
     - 22.503
   * - Clock tree buffers, and the clock nets they drive
     - 356
     - 1.616
     - 1.449
     - 0.018
     - 3.082
   * - Clock gates
     - 33
     - 0.025
     - 0.019
     - 0.000
     - 0.045
   * - Registers
     - 3,574
     - 3.501
     - 0.568
     - 0.002
     - 4.071
   * - Hold buffers
     - 2,176
     - 0.351
     - 0.102
     - 0.000
     - 0.453
   * - Setup repair buffers and inverters
     - 5,299
     - 0.271
     - 2.399
     - 0.015
     - 2.685
   * - Slew and load repair buffers
     - 258
     - 0.018
     - 0.089
     - 0.000
     - 0.107
   * - Port buffers
     - 994
     - 0.132
     - 0.332
     - 0.005
     - 0.469
   * - Buffers and inverters of synthesis
     - 3,247
     - 0.076
     - 0.741
     - 0.003
     - 0.820
   * - Other logic
     - 11,603
     - 0.715
     - 1.239
     - 0.024
     - 1.977

.. list-table:: The top's own cells in release 1.1 (5.505 mW of the block's 304.160; the tiles count 8 x 37.332)
   :header-rows: 1

   * - Class
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - Clock tree buffers, and the clock nets they drive
     - 493
     - 0.846
     - 0.548
     - 0.034
     - 1.428
   * - Clock gates
     - 49
     - 0.017
     - 0.001
     - 0.000
     - 0.018
   * - Registers
     - 2,587
     - 0.368
     - 0.000
     - 0.001
     - 0.369
   * - Hold buffers
     - 3,857
     - 0.599
     - 0.356
     - 0.000
     - 0.955
   * - Setup repair buffers and inverters
     - 5,889
     - 0.000
     - 0.000
     - 0.147
     - 0.147
   * - Slew and load repair buffers
     - 1,185
     - 0.000
     - 0.000
     - 0.029
     - 0.030
   * - Port buffers
     - 7,415
     - 1.219
     - 1.255
     - 0.003
     - 2.476
   * - Buffers and inverters of synthesis, other logic, ties
     - 7,354
     - 0.000
     - 0.000
     - 0.081
     - 0.082

So the block draws 115.176 mW outside its SRAMs, 8 x 13.709 mW in the tiles
and 5.505 mW in the top. In a tile, the clock tree and the registers draw
7.2 mW, over half. Of the 3,574 registers, 2,558 sit behind the 33 clock
gates, which the workload opens in 60% of cycles on average. The other
1,016 are clocked every cycle: 416 in the remote response merge buffer
(``u_merge``, 0.637 mW), 144 in the crossbar's arbiters, 126 in the
incoming request path (``u_tgt``) and 160 in the response return stages.
The repair buffers draw little of their own: their switching power is that
of the long wires they drive, which stay whether or not they do. In the top,
the workload leaves the crossbar idle (its 49 clock gates are open in 0.9%
of cycles), so its logic draws leakage only. The top's power is in the port
buffers and the hold buffers on the core ports, which carry the workload's
traffic, and in its clock tree.

Candidates for a later release, in the RTL
------------------------------------------

Clock gates on the registers that are clocked every cycle would take most of
their clock pin power, since the workload writes the merge buffer, the
incoming request path and the return stages rarely. At the 1.1 to 1.2 uW
that each ungated register draws, that is up to 1.0 mW a tile, 8 mW at the
block (an estimate from the table above; the enable's duty in the workload
sets the real figure).

The attempts
------------

Every trial starts from the routed tile of release 1.0 and holds the same
cells: registers, clock gates, SRAMs, every cell on a clock net, every cell
on a net of a port path (the port paths also count across the hierarchy,
where the stage cannot time them), and every cell on a net whose setup or
hold slack at any corner lies within 20 ps. The table gives the stage's own
timing, on the router's extraction up to ``r13`` and on the parasitics of
the hand-off views from ``r16`` on. Sign-off reads 4.7 ps for the worst SS
setup of release 1.0.

.. list-table:: Stage timing of the tile (ps) and endpoints within 10 ps of their limit
   :header-rows: 1

   * - Run
     - Change
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF hold
     - Ends within 10 ps (SS setup, FF hold)
   * - start
     - routed tile of release 1.0
     - 1.73
     - 26.96
     - 45.19
     - 16.25
     - 7.28
     - 67, 15
   * - ``r1``
     - power recovery of the router's repair with a 20 ps setup margin, incremental routing
     - 1.64 (SS and FF loaded)
     - 26.96
     -
     -
     - 7.19
     - the repair took its own changes back
   * - ``r2``
     - the same with a 5 ps margin: 1,860 cells smaller, 2,186 of another threshold voltage, 156 larger
     - -19.56
     - 26.58
     -
     -
     - 8.05
     - 43, 16
   * - ``r3``
     - ``r2`` with rounds that restore the changed cells on paths within 10 ps (46 cells)
     - 5.39
     - 26.63
     -
     -
     - 8.03
     - 35, 16
   * - ``r4``
     - ``r3`` at all three corners, with 53 of 219 clock leaves from BUFx12 to BUFx4f
     - -0.98
     - 27.21
     - 45.14
     - 15.07
     - 7.80
     - 79, 16
   * - ``r5``
     - ``r3`` at all three corners, restoring also what lies below the start's worst slack of its corner
     - -0.89
     - 27.00
     - 44.58
     - 15.27
     - 7.90
     - 80, 17
   * - ``r6``
     - threshold voltage only, no wire moves: 2,293 of 3,182 free cells to RVT (1,274 from SLVT, 1,019 from LVT)
     - 1.73
     - 26.96
     - 45.19
     - 16.25
     - 7.28
     - 67, 15
   * - ``r8``
     - ``r6`` with the port paths traced through arcs that case analysis disables, and the shift mode timed: 1,660 of 1,818 free cells to RVT
     - 1.73
     - 26.96
     - 45.19
     - 16.25
     - 7.28
     - 67, 15
   * - ``r12``
     - ``r8`` with the nets that feed the cells near a limit held, cells that the functional mode does not time held, and no timing of the shift mode in the stage: 1,633 of 1,778 free cells to RVT (``r11`` gave the same)
     - 1.73
     - 26.96
     - 45.19
     - 16.25
     - 7.28
     - 67, 15
   * - ``r13``
     - ``r12`` with every net of the fan-in cones of the nets near a limit held: 801 of 833 free cells to RVT (310 from SLVT, 491 from LVT)
     - 1.73
     - 26.96
     - 45.19
     - 16.25
     - 7.28
     - 67, 15
   * - start on the hand-off parasitics
     - routed tile of release 1.0, timed as sign-off extracts
     - 2.78
     - 26.87
     - 42.96
     - 17.22
     - 7.93
     - 61, 19
   * - ``r16``
     - ``r13`` timed on the hand-off parasitics: 806 of 821 free cells to RVT (314 from SLVT, 492 from LVT)
     - 2.78
     - 26.87
     - 42.96
     - 17.22
     - 7.93
     - 61, 19

Attempt one was sizing (``r1`` to ``r3``). Sign-off's power run ``p1`` on
the layout of ``r2`` gave 37.175 mW for the tile, 0.157 mW less, before
any change was restored. Smaller cells save little here because the
switching power sits in the wires. Restoring the changes near a limit
brought setup back, but SS hold fell by 0.33 ps on a path that held no
changed cell. The rerouted wires had moved it.

Attempt two was the clock leaves. A trial in the stage's timing session, on
the routed tile at TT with every one of the 238 BUFx12 leaves resized, gave
these figures (clock power with full activity on every clock net):

.. list-table::
   :header-rows: 1

   * - Leaf buffer
     - Clock power (mW)
     - Latency min / max (ps)
     - Skew (ps)
   * - BUFx12 (release 1.0)
     - 4.46
     - 165.7 / 236.2
     - 70.5
   * - BUFx8
     - 3.93
     - 166.1 / 236.8
     - 70.7
   * - BUFx6f
     - 3.71
     - 161.9 / 232.8
     - 70.9
   * - BUFx4f
     - 3.49
     - 163.8 / 236.4
     - 72.7

The smaller leaf loads its driver less, so the latency hardly changes, and
the leaves held about 1 mW a tile at full activity. In ``r4`` only 53
leaves could change, since the others clock registers of port paths or of
paths within 20 ps. The SS setup slack still fell to -0.98 ps, on an output
port (``init_req_wdata[22]``). The port budgets count from the register
whose clock arrival lies nearest the mean (the sign-off command's
``at_mean_arrival``), and moving some arrivals by a few ps chose another
register, 2.7 ps earlier. ``r5`` shows that a change of the wires alone does
the same: the rerouted neighbours of the clock nets moved the mean arrival by
0.6 ps, another register was chosen, and the same port path fell to
-0.89 ps. Sizing a cell moves its pins, so any sizing reroutes.

Attempt three (``r6``) keeps every wire. The three flavours of each cell
share their layout outside the threshold implant, so a cell can take RVT in
place. Each free cell takes RVT where the worst setup slack of its pins
stays above 20 ps afterwards, and a round of restores follows, which found
nothing. Every worst slack and every count of near endpoints is that of the
start, at all three corners. Sign-off of that tile, run ``r7``, passed every
check but three goals. The tile drew 37.269 mW (0.063 mW less), and the
functional slacks equalled those of release 1.0 at every corner. In the
shift mode, though, setup fell from 7.021 to 6.893 ns at SS, on the path
from ``rst_n`` to a bank's clock gate enable. In the functional mode case
analysis disables that path, so the stage had seen no slack on its cells,
and the port cones, traced along timed arcs only, had left them out.
``r8`` traces the port cones through every arc and times the shift mode
too, restoring what falls below the start's worst slack there. It gives
1,660 cells RVT, and every worst slack of both modes stays as at the start.

Attempt three needed six more corrections before it held every slack.
Trials ``c1`` to ``c8`` apply it to the top's own cells with the recovered
tile's views.

* ``c1``: 7,825 of 11,106 free cells took RVT and 26 went back, but the
  worst SS setup slack fell from 15.36 to 14.98 ps, on a path between two
  tiles whose cells had all kept their masters. ``c2``, a session without
  the restore round, showed the cause: 15.34 ps after the swaps, with the
  slew at the output of an AND4 on the path 0.03 ps lower. The timer gives
  a gate's output the worst slew of all its inputs, so a swapped cell on a
  side input moves a path that holds no changed cell.
* ``c3`` and the tile's ``r11`` held the nets that feed the cells near a
  limit too. ``c3`` also timed the shift mode by reading its constraints
  over the functional ones in one session, which works for the tile, whose
  two files set the same things, but not for the top: the functional file's
  exceptions stayed, and the shift slacks read -2,870 ps. The stage now
  times the functional mode only, and cells that it does not time, such as
  the test logic, keep their masters (``r12``); sign-off judges the shift
  mode.
* ``c4`` still lost 0.04 ps at SS with the feeding nets held, since slews
  merge at every gate of a cone. ``c5`` and ``r13`` hold every net of the
  fan-in cone of each net within 20 ps. The tile then changes 801 of 833
  free cells and the top 5,995 of 7,730, and every worst slack of both
  levels in the stages' timing is that of the start or better.
* The own flat check of ``c5`` with the tile of ``r13`` then failed at SS
  by 12.6 ps, on the output ``host_rsp_rdata[21]``. The flat check counts
  the block's port budgets from the mean clock arrival of the whole block,
  tiles included, and the top's stage from that of the top's own
  registers, which lies earlier; a path with 20 ps in the top's timing had
  none flat. ``c6`` holds the block's port paths as the tile's stage holds
  the tile's, and leaves the paths between tiles free, whose flat slack
  followed the top's timing (the request span fell from 71.7 to 20.5 ps in
  ``c5``, as the 20 ps margin allows). It changes 4,341 of 5,401 free cells
  (4,207 from SLVT), with every worst slack of the start at all three
  corners. The tile of ``r13`` signed off in ``r14`` with every goal.
* Sign-off of the block of ``c6``, run ``r15``, found the worst setup slack
  at SS 1.2 ps lower than in release 1.1 (5.985 against 7.217 ps), on a
  path from one tile's ``tgt_req_ready`` through the crossbar back to its
  ``tgt_req_wdata[31]``. The stages had timed on the router's own
  extraction, which read that path above 20 ps, and the block's worst at
  15.36 ps where sign-off reads 7.22. ``r16`` and ``c7`` time on the
  parasitics of the start's hand-off views instead, which are extracted as
  sign-off extracts and stay valid since no wire moves. The stages' worst
  slacks then lie within 0.4 ps of sign-off's (SS setup 7.42 ps at the
  block, FF hold 7.47 against 7.46). The tile changes 806 of 821 free
  cells (314 from SLVT) and the top 4,333 of 5,372 (4,200 from SLVT), and
  no worst slack of either stage moves. The tile signed off in ``r17``.
* Sign-off of that block, run ``r18``, failed the minimum period of the
  tiles' clock pins at SS by 4.4 ps. The tile's timing view states a
  minimum period from its paths between registers, on the router's own
  extraction, from which the views are written: 1085.6 ps in release 1.0,
  1180.4 ps for ``r16``. Paths that kept 20 ps on the hand-off parasitics
  had lost it there. ``r19`` and ``c8`` keep the worst slack between
  registers of the start on both extractions: a change goes only where its
  paths keep that slack on the hand-off parasitics (104.8 ps in the tile),
  and a round restores what falls below the start on the router's
  extraction (102 cells). The views then state the
  minimum periods of release 1.0 at all three corners. The tile changes
  615 cells (210 from SLVT) and the top 4,168 of 5,372 (4,037 from SLVT,
  165 restored on the router's extraction), and no worst slack of either
  stage moves.

Result
------

The recovered tile (``r19``) and block (``c8``) were signed off in runs
``r20`` and ``r21`` with ``--record``. Power at TT on the bench
``workload``, in mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Change
   * - Tile, total
     - 37.332
     - 37.320
     - -0.012
   * - Tile, outside its SRAMs
     - 13.709
     - 13.697
     - -0.012
   * - Tile, leakage
     - 2.129
     - 2.126
     - -0.003
   * - Top's own cells
     - 5.505
     - 5.405
     - -0.100
   * - Top's own cells, leakage
     - 0.296
     - 0.196
     - -0.100
   * - Block, total (``power_mw``)
     - 304.160
     - 303.966
     - -0.194
   * - Block, outside the SRAMs
     - 115.176
     - 114.982
     - -0.194

.. code-block:: text

   r20: SIGNOFF PASS l1_tile_recover: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   r21: OPEN  goals        23 of 25 items passed
          fail power_mw: 303.97 (at most 292.7) [open: power target missed after three attempts ...]
          fail logic_power_mw: 114.98 (at most 103.66) [open: ...]
   r21: SIGNOFF OPEN l1_cluster_recover (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
   r22: SIGNOFF PASS l1_tile_recover: 30 passed; not applicable: antenna, rebuilt, levels, faults

The target, at most 103.66 mW outside the SRAMs and 292.7 mW in all, is
missed by far, and stands in ``signoff/pending``. In the tile the swapped
cells drew little: the 615 cells of ``r19`` saved 0.012 mW, against
0.016 mW for the 806 of ``r16``, 0.063 mW for the 2,293 of ``r6`` and
0.157 mW for the sizing of ``r2``, and
the power that could move (clock tree, registers, the wires' switching)
stayed where the margins fix it. At the top, where the workload leaves the
crossbar idle, the swaps took a third of the leakage.

Every other target holds. Every worst slack of both levels equals that of
release 1.1 in both modes and at all three corners, in sign-off (goals of
``r20`` and ``r21``) and in the flat check across both levels
(``make recover-checks``: func SS setup 8.0 ps and hold 26.9, FF setup
255.3 and hold 7.3; shift SS 614.8 and 9.7, FF 818.4 and 6.1, as in
release 1.1). The stages' count of endpoints within 10 ps of their limit is
unchanged: 61 at SS setup and 19 at FF hold in the tile, 1 and 31 in the
top. Insertion delay and skew are those of release 1.1 (583.2 and 64.4 ps
at SS). The SLVT share fell in both levels: the tile from 13.7% to 12.9%,
the top's own cells from 39.4% to 25.4%, the block from 16.7% to 14.4%
(``make vt-mix``). The block's grid drop with fill is 1.47%
(``make recover-grid-drop``; 1.85% in release 1.1). That analysis draws the
tiles at a fixed power and the top's cells at an input activity of 0.2, so
only the top's swapped cells can have lowered it, and the rules, the abstract, scan shift and the proofs
of both netlists pass (``recover-check-rules``, ``recover-check-abstract``,
``recover-checks``, ``recover-equiv``). The hand-off constraints of both
levels in plain OpenSTA lie within 2 ps of sign-off's runs ``r20`` and
``r21`` in all 16 cases (``make recover-check-handoff``; the largest
difference is 1.48 ps, the block's functional setup at FF).

Run ``s28`` rebuilt the layouts from a clean clone of commit ``454f715``
with ``make recover`` in 10.4 min: synthesis and layout of release 1.0, the
change of release 1.1, both recovery stages and the tile's views. The
recovered tile's and block's DEF files and netlists, the tile's LEF and its
slow view came out byte for byte as in ``r19`` and ``c8``. In the same
clone, run ``s29`` wrote the views of both levels (``make recover-views``)
and signed both off, in 41.0 min: the tile SIGNOFF PASS (29 checks, the
recorded figures 22 of 22 within 2%), the block SIGNOFF OPEN with every
check passed but the two power goals (303.97 mW, 114.98 mW outside the
SRAMs, as in ``r21``). No ``make signoff`` of a clean clone of a release
1.2 commit has run yet, which would also sign off releases 1.0 and 1.1 and
run every own check, and the block has had no release run
(``--release``), which its open power item would fail. The tile's release run on the layout of ``r19``, ``r22``,
passed with 30 checks.

``doc/l1_tile_recovered.png`` shows the tile with its changed cells in
yellow. No cell moved. They lie mostly in the right half, in the band
between the SRAM rows and along the right and bottom edges; most of the
logic elsewhere is on port paths or in the cones of paths near a limit.

.. image:: ../doc/l1_tile_recovered.png
   :width: 600
