Releases
========

Release 1.4
-----------

Release 1.4 repairs two faults that every earlier release carries and takes
the static drop of each level at the 1.5 mW per SRAM that the drop limit
assumes. Function at the ports is that of release 1.3 apart from the two
repairs, which the interface page now states (Reset, Test).

* APB: a write that ended with ``apb_pslverr`` = 1 could still be applied
  when a second short ``clk`` reset followed the first within the
  handshake's echo round trip. The APB block now ties its down state to one
  reset by a generation bit (plan, "APB register block").
* Test mode: the ports took requests while ``rst_n`` held the ``clk``
  domain in reset, and never answered them. The local reset registers now
  stay in test mode, so ready falls and rises with the logic's reset in
  both modes.
* ``eco/repair/`` holds the RTL, testbench and design patches, applied after
  those of releases 1.1 and 1.3 to a copy of the sources (``make
  repair-src``). The bench adds ``apb_rereset`` and ``test_reset``, and
  ``tests/faults/`` holds each fault as a deliberate test bug that the
  block's sign-off must see the bench fail.
* Both levels take the change on the routed databases of release 1.3 (``make
  repair``): the tile ties its four gates that read ``test_mode`` low, and
  the block takes the APB block's changed cones, one new register and four
  tie cells. ``make repair-views`` writes the hand-off views under
  ``build/repair/views``; ``signoff/l1_tile_repair.toml`` and
  ``signoff/l1_cluster_repair.toml`` judge the levels with the locked
  limits, ``[frozen]`` against release 1.3.
* Each SRAM of the tile carries 0.28 mW more than its Liberty figure in the
  drop analysis, so the least loaded carries 1.506 mW; releases 1.0 to 1.3
  added 0.07 mW, which gave 1.476 mW an SRAM on average in releases 1.0 to
  1.2 and 1.296 to 1.314 mW in release 1.3.
* CI now checks the repaired RTL: function, coverage and mutants, the tile
  through placement with release 1.3's layout flow, early sign-off of both
  levels and the proofs.
* ``make tile top``, ``make eco-top``, ``make recover`` and ``make gated``
  still build releases 1.0 to 1.3 to their recorded DEF digests.
* ``make signoff`` builds every release and signs off release 1.4. From a
  clean clone of commit ``a1d1b98`` (run ``s32``, 126.6 min) it rebuilt
  each DEF to its recorded digest, both levels ended SIGNOFF PASS and every
  own check passed (``runs/clean_signoff.rst``).

``runs/repair.rst`` records the faults, the runs and what failed on the way.

Results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Measured in the sign-off runs ``rs1`` (tile) and ``rs2`` (block) and by
``make repair-checks`` and the other ``repair-*`` targets, against release
1.3 (runs ``g24`` and ``gb1``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Block power at TT, bench ``workload`` (sign-off)
     - 265.898 mW, SRAMs at 0.07 mW above their Liberty figure
     - 292.779 mW at 0.28 mW (265.899 mW at 0.07 mW)
   * - Power outside the SRAMs (target at most 103.66 mW)
     - 99.105 mW
     - 99.106 mW
   * - Tile power, and outside its SRAMs
     - 32.560 mW, 11.710 mW
     - 35.920 mW, 11.710 mW
   * - Leakage of the tile and of the top's own cells
     - 2.128 mW, 0.196 mW
     - 2.128 mW, 0.196 mW
   * - Worst setup slack, SS: tile, block, flat
     - +6.1, +2.9, +6.5 ps
     - +6.1, +2.9, +6.5 ps
   * - Worst hold slack, FF: tile, block, flat
     - +6.2, +7.4, +0.1 ps
     - +6.2, +7.5, +0.1 ps
   * - Endpoints within 10 ps, SS setup and FF hold, hand-off views: tile, block
     - 11 and 44, 7 and 34
     - 11 and 44, 7 and 36
   * - Latest clock arrival and skew, SS (limits 590 and 100 ps)
     - 583.4 ps and 64.6 ps
     - 583.5 ps and 64.7 ps
   * - Static drop at sign-off: tile, block; grid drop with fill
     - 0.41%, 0.73% (SRAMs at 1.296 to 1.314 mW); 1.47%
     - 0.41%, 0.79% (SRAMs at 1.506 mW or more); 1.46%
   * - Design rule violations, violations of the three rules
     - 0 and 0
     - 0 and 0
   * - Hand-off SDC against sign-off
     - 16 of 16 within 2 ps (largest 0.97 ps)
     - 16 of 16 within 2 ps (largest 1.86 ps)
   * - Cells changed
     - tile laid out anew; block 51 added, 27 resized, 4 moved
     - tile 4 added; block 124 added, 100 removed, none resized or moved

Still open in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

* The margins of release 1.3 stay as they were: the flat check's hold
  margin at FF is 0.1 ps on ``core_rsp_rdata[485]``, the block's worst setup
  slack at SS is 2.87 ps, and the tile holds 4,380 hold buffers.
* The tile keeps release 1.3's netlist with four tie cells, so its gates
  for the local reset select and ``port_open`` still have a ``test_mode``
  input held at 0, and the top keeps the local reset's bypass cells with
  their inputs tied; both netlists prove equal to the repaired RTL.
* Four mutants survive (``runs/mutants.rst``): two of logic that no run reaches, as in earlier releases, one enable that only wastes power, and one gate enable of a bank's merge registers that a sub-word store of one requester to one bank would catch, which the bench does not make.
* The bench's twelve runs stayed within sign-off's 40 s bound for the
  gate-level and mutant runs in ``rs1`` and ``rs2``, but took 53 s on a
  loaded machine during the trials, where sign-off notes that it slows
  those runs.
* Everything listed for releases 1.3 to 1.0 below still holds where this
  section does not say otherwise.

Release 1.3
-----------

Release 1.3 takes power out at its causes: registers clocked in every cycle
and a clock tree whose leaves toggle whether or not their registers need
the edge. Function, ports, registers and the interface page are those of
release 1.1; the testbench is the locked one, unchanged.

* The RTL: ``eco/gating/clock_gates.rtl.patch`` applies after the patches of
  release 1.1 to a copy of the sources (``make gated-src``) and adds 86
  clock gates a tile, each an ``l1_clock_gate``, on the remote response
  merge buffer, the crossbar arbiters, the incoming request path and the
  response return stages (plan, "Clock gating of release 1.3"; review,
  "Release 1.3 clock gating"). With the 33 gates of release 1.0 the tile has
  119.
* The tile (``make gated-tile``) is laid out again from synthesis of that
  RTL with the floorplan script of release 1.0 and its die: outline, pins,
  pin order, SRAM placement and grid are those of release 1.0, and the LEF
  is byte for byte that of release 1.0. Placement and clock tree are new:
  the gates sit beside their registers, the tree has ``BUFx12`` at its root
  and ``BUFx6f`` leaves, and the change rounds move late branches up.
  Threshold-voltage recovery as in release 1.2 follows, with the port paths
  free.
* The block (``make gated-top``) is the recovered block of release 1.2
  with the new tile's views; a scripted stage on its routed database adds
  buffers and resizes cells where the new tile's ports call for it.
  Ports, pins, pin order, outline, tile places, every other cell's place
  and the top's clock tree stay.
* ``make gated-views`` writes the hand-off views of both levels under
  ``build/gated/views``. ``signoff/l1_tile_gated.toml`` and
  ``signoff/l1_cluster_gated.toml`` judge the two levels with the locked
  limits of each; their ``[frozen]`` tables start from the routed tile of
  release 1.0 (ports, pins, pin order, outline) and from the recovered
  block of release 1.2 (ports, pins, pin order, outline, placement, clock
  tree, with four inverters named that the stage sized up and legalized
  beside their sites).
* ``make tile top``, ``make eco-top`` and ``make recover`` still build
  releases 1.0, 1.1 and 1.2 to the recorded DEF digests.

``runs/clock_gating.rst`` records the plan's estimates, the runs, what
failed, the breakdown after the change and the endpoints near their limit.

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Measured in the sign-off runs ``g24`` (tile) and ``gb1`` (block) and by
``make gated-checks`` and the other ``gated-*`` targets, against release 1.2
(runs ``r20`` and ``r21``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Block power at TT, bench ``workload`` (sign-off)
     - 303.966 mW
     - 265.898 mW
   * - Power outside the SRAMs (target at most 103.66 mW)
     - 114.982 mW, not met
     - 99.105 mW, met (14.0% below release 1.1's 115.176 mW)
   * - Tile power, and outside its SRAMs
     - 37.320 mW, 13.697 mW
     - 32.560 mW, 11.710 mW
   * - Leakage of the tile and of the top's own cells
     - 2.126 mW, 0.196 mW
     - 2.128 mW, 0.196 mW
   * - SLVT share of the block, tile and top's own cells
     - 14.4%, 12.9%, 25.4%
     - 12.6%, 11.1%, 25.4%
   * - Worst setup slack, SS: tile, block, flat
     - +4.7, +7.2, +8.0 ps
     - +6.1, +2.9, +6.5 ps
   * - Worst hold slack, FF: tile, block, flat
     - +9.0, +7.5, +6.1 ps
     - +6.2, +7.4, +0.1 ps
   * - Endpoints within 10 ps, SS setup and FF hold, hand-off views: tile, block
     - 24 and 13, 1 and 31
     - 11 and 44, 7 and 34
   * - Latest clock arrival and skew, SS (limits 590 and 100 ps)
     - 583.2 ps and 64.4 ps
     - 583.4 ps and 64.6 ps
   * - Static drop at sign-off: tile, block; grid drop with fill
     - 0.37%, 0.81%; 1.47%
     - 0.41%, 0.73%; 1.47%
   * - Design rule violations, violations of the three rules
     - 0 and 0
     - 0 and 0
   * - Hand-off SDC against sign-off
     - 16 of 16 within 2 ps
     - 16 of 16 within 2 ps (largest 0.97 ps)
   * - Tile cells: logic, clock gates, clock buffers, hold buffers
     - 27,540 placed; 33, 356, 2,176
     - 29,930 placed; 119, 647, 4,380
   * - Cells changed at the top
     - 4,168 resized; none added, removed or moved
     - 51 added (15 slew, 36 hold buffers), 27 resized, 4 moved, none removed; 480 nets routed again

Still open in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* The flat check's hold margin at FF is 0.1 ps, on ``core_rsp_rdata[485]``
  in both modes: the block stage repairs host and core outputs with a
  10 ps hold offset, read from the spread between the flat check and the
  views, but the stage times its own extraction with both corners loaded,
  so that output met the offset there and 5.7 ps in the hand-off views. A
  later change of the top should repair outputs on the flat check's own
  figures. Sign-off does not time across the levels (levels page, Not
  judged); the flat check is the project's own.
* The block's worst setup slack at SS is 2.87 ps at sign-off, against
  7.2 ps in release 1.2, on a path between tiles; the stage's own timing
  read 9.9 ps.
* The tile holds 4,380 hold buffers against 2,176 in release 1.0: the
  repair pads narrowly met endpoints, and the scan chains, stitched by
  place before the tree, cross from free registers into gated branches.
  Ordering the chains by gate after the tree is left open.
* Endpoints within 10 ps of their limit at FF hold rose from 13 to 44 in
  the tile and from 31 to 34 in the block; at SS setup they fell from 24
  to 11 in the tile and rose from 1 to 7 in the block.
* Three mutants survive (``runs/mutants.rst``): one of a new enable that
  only wastes power, two as in earlier releases.
* A ``make signoff`` from a clean clone of commit ``3e86ba2`` (run ``s31``,
  118.1 min) rebuilt every release to the same DEF digests and passed every
  level and own check but one: the block's ``record`` check, since the
  block's recorded figures came in the next commit; its 21 figures equal
  those of ``gb1``, and the block's run repeated on those layouts with the
  records in place (``gb3``) passed, 30 checks (``runs/clean_signoff.rst``).
  A whole ``make signoff``
  of the commit that holds the records has not been run.
* CI passed the landing that added release 1.3's checks in 2,397 s, twice
  the 20 minutes that it should stay near; a local run of the same checks
  took 1,281 s (``runs/clean_signoff.rst``, CI wall time). The cause of the
  difference was not traced.
* Everything listed for releases 1.2, 1.1 and 1.0 below still holds for the
  new levels. Sign-off's rule deck ran on its drawn sample of windows (40
  of the tile's 196, 348 of the block's 1,740); the other windows were not
  run.

Release 1.2
-----------

Release 1.2 takes power out of the signed-off layouts of release 1.1 without
giving any margin away. Function, ports, pins, pin order, outlines, SRAM
placement and the LEF of both levels are those of release 1.1, and the RTL
and testbench are unchanged.

* ``make recover-tile`` runs ``flow/l1_tile/recover.tcl`` on the routed tile
  of release 1.0 and writes the recovered tile, its GDS and its views under
  ``build/recover/l1_tile``. The stage gives the regular threshold voltage
  to every cell that is free to change where its paths keep 20 ps of setup
  slack, and it moves no wire. Registers, the clock network, the port paths
  and the fan-in cones of every net within 20 ps of a limit keep their
  cells.
* ``make recover-top`` runs ``flow/l1_cluster/recover.tcl`` in the same way
  on the changed block of release 1.1, with the recovered tile's views, and
  writes the block under ``build/recover/l1_cluster``.
* ``make recover-views`` writes the hand-off views of both levels under
  ``build/recover/views``.
* ``signoff/l1_tile_recover.toml`` and ``signoff/l1_cluster_recover.toml``
  judge them with the locked limits of each level. Their ``[frozen]`` tables
  start from the routed tile of release 1.0 and the changed block of release
  1.1 and keep ports, pins, pin order, outline, placement and clock tree,
  with no exception. Their goals hold every worst slack of the previous
  release by mode and corner, leakage, the power targets, and the size of
  the change (no cell added, removed or moved, no net rerouted, and at most
  the free cells of each stage given another master).
* ``make tile top`` and ``make eco-top`` still build releases 1.0 and 1.1
  exactly, and their configurations judge them as before.

``runs/power_recovery.rst`` records the breakdown of release 1.1's power,
the three attempts and the result. The tile changed 615 cells to RVT (210
of them from SLVT) and the top 4,168 (4,037 from SLVT), and every worst
slack of both levels, and of the flat check across them, equals that of
release 1.1 in both modes and at all three corners. The block draws
303.966 mW (run ``r21``), 114.982 mW outside its SRAMs against
115.176 mW in release 1.1. The SLVT share of the block fell from 16.7% to
14.4%, and its own leakage from 0.296 to 0.196 mW.

Results of the recovered levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Measured on the recovered layouts in runs ``r20`` (tile) and ``r21``
(block) and by ``make recover-checks`` and the other ``recover-*`` targets,
against release 1.1 (runs ``s26`` and ``e1``; the tile of release 1.1 is
that of release 1.0):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Block power at TT, bench ``workload`` (sign-off)
     - 304.160 mW
     - 303.966 mW
   * - Power outside the SRAMs (target at most 103.66 mW)
     - 115.176 mW
     - 114.982 mW, not met
   * - Tile power, and outside its SRAMs
     - 37.332 mW, 13.709 mW
     - 37.320 mW, 13.697 mW
   * - Leakage of the tile and of the top's own cells
     - 2.129 mW, 0.296 mW
     - 2.126 mW, 0.196 mW
   * - SLVT share of the block, tile and top's own cells
     - 16.7%, 13.7%, 39.4%
     - 14.4%, 12.9%, 25.4%
   * - Worst setup slack, SS: tile, block, flat
     - +4.7, +7.2, +8.0 ps
     - +4.7, +7.2, +8.0 ps
   * - Worst hold slack, FF: tile, block, flat
     - +9.0, +7.5, +6.1 ps
     - +9.0, +7.5, +6.1 ps
   * - Endpoints within 10 ps, SS setup and FF hold: tile, top
     - 61 and 19, 1 and 31
     - 61 and 19, 1 and 31
   * - Latest clock arrival and skew, SS (limits 590 and 100 ps)
     - 583.2 ps and 64.4 ps
     - 583.2 ps and 64.4 ps
   * - Static drop at sign-off: tile, block; grid drop with fill
     - 0.37%, 0.81%; 1.85%
     - 0.37%, 0.81%; 1.47%
   * - Design rule violations, violations of the three rules
     - 0 and 0
     - 0 and 0
   * - Hand-off SDC against sign-off
     - 8 of 8 within 2 ps (block)
     - 16 of 16 within 2 ps (both levels)
   * - Cells changed
     - 115 added, 70 removed (block)
     - 615 resized in the tile, 4,168 in the top; none added, removed or
       moved

Still open in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* The power target is missed and stands in ``signoff/pending``, with the
  best figure of run ``r21``: 114.982 mW outside the SRAMs against at most
  103.66 mW, and 303.966 mW in all against at most 292.7 mW. The block's
  power outside the SRAMs must fall by 10%, and the recovery takes only
  what the margins allow without moving a wire. Sizing moves pins and so
  reroutes, and a rerouted wire or a changed clock leaf moves the clock
  arrival from which the port budgets count, which cost up to 2.7 ps of
  setup at the tile's ports. The largest candidate is in the RTL, for a
  later release: clock gates on the 1,016 registers of each tile that are
  clocked every cycle, up to about 1 mW a tile by the estimate in
  ``runs/power_recovery.rst``.
* The recovered block therefore ends SIGNOFF OPEN, not PASS, and its
  release run (``--release``), which admits nothing open, cannot pass: run
  ``r23`` failed on the two power goals alone, with 30 checks passing. The recovered tile's release run ``r22`` passed (30
  checks).
* Release 1.2 is commit ``b5080f4``. A ``make signoff`` from a clean
  checkout of it, run ``s30``, took 326.0 min with no level and no check failing: the recovered block OPEN on its two power goals only, every other level PASS, every own check passing and every recorded figure as in ``r20`` and ``r21``
  (``runs/clean_signoff.rst``).
* Everything listed for releases 1.1 and 1.0 below still holds for the
  recovered levels. Sign-off's rule deck ran on the same drawn sample of
  windows in ``r20`` and ``r21`` (40 of the tile's 196, 348 of the block's
  1,740), and on three other draws on the GDS files of ``s30`` (two more of
  40 in the tile, one more of 348 in the block), all without violation;
  the other windows were not run.

Release 1.1
-----------

Release 1.1 of ``l1_cluster`` is commit ``3118a48``. It adds the ``LOCK``
register to the APB block (interface page, Register lock): once boot code has written the mapping, a write of 1 to
``LOCK`` makes the block refuse every later write to ``REGION_SIZE`` and
``MAPPING`` until the next reset of the ``clk`` domain. Ports, pins, outline
and the tile are those of release 1.0.

The change was made as a late functional change on the routed block of
release 1.0, and release 1.0 stays buildable from the same checkout:

* ``make tile top`` builds the databases of release 1.0 exactly as before,
  from the unchanged RTL and flow scripts, and ``signoff/l1_tile.toml`` and
  ``signoff/l1_cluster.toml`` judge them as before.
* The RTL and testbench changes are the patches in ``eco/``. ``make
  eco-src`` applies them to a copy under ``build/eco/src``.
* ``make eco-top`` synthesises the patched top, copies the changed cones of
  the APB block into the routed block of release 1.0
  (``flow/l1_cluster/lock.tcl``), places only the new cells, routes the
  changed nets and writes the GDS. ``make eco-views`` writes the block's
  views under ``build/eco/views/l1_cluster``. The tile's GDS and views are
  used as they are.
* ``signoff/l1_cluster_eco.toml`` judges the changed block with the locked
  limits of the block, a ``[frozen]`` table whose start is the routed block
  of release 1.0, and goals on the size of the change.

The change added 115 cells (100 gates and 2 registers of the patched cones
and 13 inverters) and removed 70, moved and resized none, and routed 292
nets again. ``runs/lock_eco.rst`` records it with the slack before and after
each mode and corner. A ``make signoff`` from a clean checkout of the
release commit, run ``s26``, took 105.3 min and ended SIGNOFF PASS for the
tile, the block of release 1.0 and the changed block, with every own check
of both blocks passing and every figure as in ``e1``; the sign-off
command's release run of the changed block, ``s27``, passed
(``runs/clean_signoff.rst``). Later commits add only the records of these
runs, the notes that name the tools of the change, and two paragraphs of
the plan and the integration notes on the lock.

Results of the changed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every target of release 1.0 holds for the changed block, measured on its
routed database in runs ``e1`` and ``s26``, which agree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Worst setup slack, SS (sign-off)
     - +7.2 ps
     - +7.2 ps
   * - Worst hold slack, SS and FF (sign-off)
     - +7.5 ps
     - +7.5 ps
   * - Flat setup and hold with the tile
     - +8.0 ps and +6.1 ps
     - +8.0 ps and +6.1 ps
   * - Latest clock arrival and skew, SS (limits 590 and 100 ps)
     - 583.1 ps and 64.3 ps
     - 583.2 ps and 64.4 ps
   * - Static drop at sign-off (limit 2.5%)
     - 0.81%
     - 0.81%
   * - Design rule violations, violations of the three rules
     - 0 and 0
     - 0 and 0
   * - Reserved M7 tracks open in the abstract
     - 2,237
     - 2,237 (the abstract is unchanged)
   * - Hand-off SDC against sign-off
     - 16 of 16 within 2 ps
     - 8 of 8 within 2 ps
   * - Mutants caught, line and branch coverage
     - 29 of 30 (28 by the checks, see below), 99.5%, 97.5%
     - 29 of 30, 99.5%, 97.6%

Still open in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Everything listed for release 1.0 below still holds. In addition:

* Three mutants survive in the draw of release 1.1 (``runs/mutants.rst``).
  One of them, in a tile's remote-out arbiter, was counted as caught in
  release 1.0 only because the testbench of 1.0 reused an open ID after a
  ``clk`` reset. The testbench patch of 1.1 fixes that fault; the testbench
  of release 1.0 keeps it, as the rule for a change asks.
* The sweep of ``LOCK`` against ``clk`` resets saw every access that
  overlapped a reset end with ``apb_pslverr`` = 1. The checks of the other
  allowed outcome, an access applied after the domain left reset, are in
  the testbench but were not reached.
* The comparison of the two syntheses is limited to the APB block, since
  synthesis maps unchanged logic afresh. Sign-off's ``equiv`` proves the
  rest of the changed block equal to the new synthesis.
* The grid drop of the changed block, 1.85%, is taken on its routed
  database with fill; the same analysis on the routed block of release 1.0
  also gives 1.85%.
* Sign-off's rule deck runs on a drawn sample of windows: 40 of the tile's
  196 and 348 of the block's 1,740 in ``s26`` and ``s27``, as in every
  earlier run. The figure of 0 design rule violations holds for those
  windows; the others were not run.

Release 1.0
-----------

Release 1.0 of ``l1_cluster`` is commit ``4a9c3f8``. It was
built from a clean checkout of that commit by ``make signoff`` in run ``s24``,
which ended SIGNOFF PASS at both levels with every check of the project
passing, and the sign-off command's release run (``--release``) passed at
both levels on the same layouts in run ``s25``. Later commits add only the
records of these runs and correct two figures of the integration notes that
came from a trial build (``runs/clean_signoff.rst``).

Contents
~~~~~~~~

The release is the repository at that commit. It builds these views of
both levels from its own sources and the installed tools:

.. list-table::
   :header-rows: 1

   * - View
     - Make target
   * - GDS, netlist with scan chains
     - ``make tile top``
   * - LEF abstracts, Liberty at SS, TT and FF, SPEF, plain SDC per mode and
       corner, rule-check reports
     - ``make views``
   * - All of the above with both sign-off runs and the project's own checks
     - ``make signoff``

The integration notes describe each file and the figures a chip team needs.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Block
   * - Worst setup slack, SS (sign-off)
     - +4.7 ps
     - +7.2 ps
   * - Worst hold slack, SS and FF (sign-off)
     - +9.0 ps
     - +7.5 ps
   * - Flat setup and hold across both levels
     - (in the block's figure)
     - +8.0 ps and +6.1 ps
   * - Latest clock arrival and skew, SS (limits 590 and 100 ps)
     - (in the block's figure)
     - 583.1 ps and 64.3 ps
   * - Static drop (limits 0.5% and 2.5%)
     - 0.37%
     - 0.81%
   * - Power at TT, functional workload
     - 37.3 mW
     - 304.2 mW
   * - Design rule violations
     - 0
     - 0
   * - Mutants caught, line and branch coverage
     - 29 of 30, 100%, 95.6%
     - 29 of 30, 99.5%, 97.5%

Known limitations
~~~~~~~~~~~~~~~~~

Thin margins
  Setup closes with 4.7 ps at the tile and 7.2 ps at the block, out of a
  1176 ps period, and the flat check of both levels keeps 8.0 ps. Hold
  keeps 7.5 ps at the block and 6.1 ps flat at FF. The latest clock arrival
  is 583.1 ps against 590. A change of the clock tree, the parasitics or the
  tile views can use up any of these, so each needs the whole sign-off run
  again.

Estimates
  The SRAM macro has a typical-only Liberty view and no layout. Setup and
  hold at SS and FF on paths through a bank, the timing views of both
  levels, the SRAM's share of power and drop, and every layout check inside
  the SRAM are estimates (timing page, Figures that are estimates).

Mutant survivors
  Sign-off's mutant runs leave one survivor of 20 at each level, and four
  across both draws, listed in ``runs/mutants.rst``. Three sit in entries 5
  and 6 of the remote response buffer, which no run writes: a buffered
  response waits at most three cycles, so at most three entries are valid
  and only entries 0 to 3 are used. That is an argument, not a proof;
  ``make rsp-bound`` checks the bound over every bench run. The fourth makes
  the APB block's ``clk`` side acknowledge while not armed, which changes
  only when ``apb_pready`` rises in one narrow case that the specification
  does not bound. None is claimed equivalent.

Lock outside the project folder
  The sign-off command compares the locked limits only where the project
  folder's lock is present, so its ``lock`` check reads N/A in other
  checkouts, the clean-checkout runs among them.
