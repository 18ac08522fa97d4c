Integration notes
=================

These notes are for the team that places ``l1_cluster`` in the accelerator.
The ports, registers and behaviour are in the interface page, and the
structure and budgets are in the plan. Figures come from the release run
named in the README, unless another run is named.

Outline and pins
----------------

The block is 572.832 x 296.460 um (169,822 um2), a rectangle about twice as
wide as it is tall, and each tile is 135.648 x 136.080 um. The 64 core ports
leave on the north edge (cores 0 to 31, tiles 0 to 3) and the south edge
(cores 32 to 63, tiles 4 to 7), each tile's eight cores west to east in the
core partitions' pin order. The order of one core's signals is the same on
every tile and is kept in ``flow/l1_tile/pin_order.txt``. The cores abut the
block, so their port registers and ours face each other across the edge.
``clk``, ``rst_n``, ``pclk``, ``presetn``, the APB port, the host and DMA
port and the scan ports enter on the west edge. Signal pins are on M5 (north
and south) and M4 (west).

The block routes signals on M1 to M7 and carries its supply mesh on M8 and
M9. One M7 track in four is left free over the whole block for the chip's
network-on-chip:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Reserved tracks
     - Track pitch
   * - M7
     - vertical
     - x = 0.208 um plus every multiple of 0.256 um, 2,237 tracks over the
       block
     - 0.064 um

The block's abstract blocks M7 only in strips over the other three tracks of
each group, so a wire of the minimum width (0.032 um) on a reserved track
keeps the minimum spacing to every strip. ``make check-abstract`` reads the
written LEF back and fails if an M7 obstruction or pin meets a reserved
track, or if VDD or VSS lacks pins on M8 and M9. ``make check-abstract-bad``
runs it on a small abstract blocked over the whole of M7, which must fail.

Clocks and timing
-----------------

``clk`` runs at 850 MHz (1176 ps) and ``pclk`` at 100 MHz, asynchronous to
``clk``. Core port budgets are 470 ps outside the block for inputs and
outputs, counted from the mean clock arrival at the block's registers. The
host and DMA port has 590 ps and the APB port 5 ns.

The chip should balance the core partitions to the block's clock arrival as
the flat check of both levels measures it. The block's Liberty view gives its
own figure as the clock tree path from ``clk``:

.. list-table:: Clock arrival from the block's ``clk`` pin (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Source
   * - Earliest and latest register or SRAM clock pin, mean of early and late
     - 482.6 to 546.9
     - 333.3 to 386.1
     - flat check (``make checks``, ``clock-levels``)
   * - Latest late arrival (limit 590) and skew (limit 100)
     - 583.1 and 64.3
     - 411.0 and 52.8
     - flat check
   * - Mean arrival at the top's own registers, from which the port budgets
       count in sign-off
     - 523.5
     - 364.6
     - sign-off
   * - Clock tree path in the Liberty view, minimum and maximum, rising, at
       an input transition of 20 ps
     - 462.8 and 541.0
     - 321.6 and 382.8
     - ``l1_cluster_slow.lib``, ``l1_cluster_fast.lib``

The flat check reads both levels' netlists and the hand-off parasitics in one
session. The Liberty figures span the earliest to the latest register that
the view's arcs reach, with the view's derates.

Resets and start-up
-------------------

``rst_n`` and ``presetn`` are asynchronous and active low, and each is
synchronised inside the block. ``rst_n`` must be low for at least four
``clk`` cycles. After every reset of the ``clk`` domain, software writes
``REGION_SIZE`` and then ``MAPPING`` before any core or the host sends a
request, and changes them again only while the block is idle. With release
1.1, boot code then writes 1 to ``LOCK`` to protect them. SRAM contents
survive a reset. For up to 8 ``pclk`` cycles after the ``clk`` domain leaves
reset an APB access may still end with ``apb_pslverr`` = 1, so
software waits that long or repeats such an access.

Supply and power
----------------

The block's supply pins are its M9 straps, 1.6 um wide, VDD and VSS
10.24 um apart at a pitch of 20.48 um, and its M8 straps below them. The
static drop analysis feeds the M9 straps at bumps of 16 um every 50 um per
rail, as listed in ``signoff/l1_cluster.power.toml``. A chip grid that feeds
the block less densely must redo that analysis.

.. list-table:: Power at TT from the sign-off run's workload
   :header-rows: 1

   * - Mode
     - Block
     - Each tile
     - Workload
   * - ``func``, release 1.4
     - 292.8 mW (292.779), of which 287.4 mW in the eight tiles and
       5.4 mW in the top's own cells and wires (run ``rs2``); 99.1 mW
       outside the SRAMs
     - 35.9 mW (35.920), of which 24.2 mW in its 16 SRAMs, each at 0.28 mW
       above its Liberty figure for the drop analysis (run ``rs1``)
     - bench ``workload``: every core loads and stores each cycle without
       conflicts, ``clk`` at 1.176 ns and ``pclk`` at 10 ns
   * - ``func``, release 1.3
     - 265.9 mW (265.898), of which 260.5 mW in the eight tiles and 5.4 mW
       in the top's own cells and wires (run ``gb1``); 99.1 mW outside the
       SRAMs
     - 32.6 mW (32.560), of which 20.8 mW in its 16 SRAMs, each at 0.07 mW
       above its Liberty figure, whose clock pins toggle only when their
       gate opens (run ``g24``)
     - the same
   * - ``func``, release 1.2
     - 304.0 mW (303.966), of which 298.6 mW in the eight tiles and 5.4 mW
       in the top's own cells and wires (run ``r21``)
     - 37.3 mW (37.320), of which 23.6 mW in its 16 SRAMs (run ``r20``)
     - the same
   * - ``func``, releases 1.0 and 1.1
     - 304.2 mW, of which 298.7 mW in the eight tiles and 5.5 mW in the
       top's own cells and wires
     - 37.3 mW (37.332), of which 23.6 mW in its 16 SRAMs
     - the same
   * - ``shift``
     - not measured
     - not measured
     - sign-off reports power for the functional mode only

In release 1.4 each SRAM carries its Liberty figure at the workload plus
0.28 mW, at least 1.506 mW, so that the drop analysis holds the 1.5 mW per
SRAM of the drop limit; the SRAM share is an estimate. Static drop with
these currents is 0.79% at the block and 0.41% in a tile (the worse rail of
each). Releases 1.0 to 1.3 added 0.07 mW, which gave 1.476 mW an SRAM on
average in releases 1.0 to 1.2 and 1.303 mW in release 1.3, so their drop
figures (0.81% and 0.37% in release 1.2, 0.73% and 0.41% in release 1.3, at
the block and in a tile) were taken at less than the limit's current.

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` and ``test_mode``
high. The chains invert, since the scan flip-flop has only an inverted
output; the order and the inversion at each position are written with the
netlist of each level (``scan_chains.txt`` beside it in the build folder).
``make scan-shift`` shifts a pattern through every chain of the final
netlists.

.. list-table:: Scan chains of ``l1_cluster``
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Pins
   * - 8t + k for tile t = 0 to 7 and k = 0 or 4
     - ``clk``
     - 447
     - ``scan_in[8t+k]``, ``scan_out[8t+k]``
   * - 8t + k for tile t = 0 to 7 and k = 1 to 3 or 5 to 7
     - ``clk``
     - 448
     - ``scan_in[8t+k]``, ``scan_out[8t+k]``
   * - 64, 65, 67
     - ``clk``
     - 513
     - ``scan_in[n]``, ``scan_out[n]``
   * - 66, 68
     - ``clk``
     - 514
     - ``scan_in[n]``, ``scan_out[n]``
   * - 69
     - ``pclk``
     - 24
     - ``scan_in[69]``, ``scan_out[69]``

Chains 0 to 63 are the tiles' own chains, taken straight to the block's pins;
chains 64 to 68 hold the top's ``clk`` flip-flops and chain 69 its ``pclk``
flip-flops.

Hand-off views
--------------

``make views`` writes the views of each level into ``build/views/NAME/``,
where NAME is ``l1_cluster`` for the block and ``l1_tile`` for the tile.
``make signoff`` builds them from the sources along with both layouts.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Built by
   * - ``NAME.gds``
     - The final layout, streamed by KLayout with the cells' layouts. The
       SRAMs are empty cells.
     - ``make tile`` and ``make top``
   * - ``NAME.lef``
     - The abstract. The block's keeps the reserved M7 tracks open and has
       its supply pins on M8 and M9. The tile's is the one that the block was
       built with and blocks every layer it uses.
     - ``make views`` (the tile's with ``make tile``)
   * - ``NAME.v``
     - The final netlist, with the scan chains
     - ``make tile`` and ``make top``
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - Timing views at SS, TT and FF, each written in a run that loads its
       corner alone, from the functional constraints without their input
       driving cells. The block's time each tile by the tile's view of the
       same corner.
     - ``make views``
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - Parasitics extracted from the final DEF by OpenROAD's extractor with
       the platform's via resistances, as sign-off extracts them. The kit
       has one set of extraction rules, so the three files are equal.
     - ``make views``
   * - ``NAME.MODE.CORNER.sdc``
     - Constraints in plain SDC for the modes ``func`` and ``shift`` at the
       corners ``slow`` (SS), ``typical`` (TT) and ``fast`` (FF). Each file
       holds for its own corner only, because the port budgets are resolved
       into numbers against that corner's clock arrival.
     - ``make views``
   * - ``NAME.rules.txt``
     - The manufacturability rule check of the routed level: each rule, the
       items checked and the violations
     - ``make views``

The constraints that the flow and sign-off read (``constraints/``) place each
port budget at the mean clock arrival through a procedure that comes with the
sign-off command. The hand-off SDC files need no such procedure. Each is
written by OpenSTA from the hand-off netlist, parasitics and Liberty of its
corner after that procedure has run: an input's delay takes the late (setup)
or early (hold) clock arrival of the register that the procedure chose, and
an output's delay takes the required time that the timer gives its worst
path, which includes any clock path that its register shares with that
register. ``make check-handoff`` reads each file in a plain OpenSTA session
with the hand-off netlist, Liberty and SPEF, and compares the worst setup and
hold slack of each level and mode at SS and FF with the sign-off run.
``make check-handoff-bad`` does the same with the budgets left at the clock's
ideal edge, which must fail.

The figures below come from the release 1.0 layouts of run ``s24``, re-timed
with the hand-off SDC as the current scripts write it. The sign-off columns
are that run's own figures.

.. list-table:: Worst slack from the hand-off views in OpenSTA against sign-off (ps)
   :header-rows: 1

   * - Level, mode, corner
     - Setup
     - Sign-off
     - Hold
     - Sign-off
   * - tile, func, SS
     - 3.40
     - 4.66
     - 26.87
     - 26.87
   * - tile, func, FF
     - 60.19
     - 60.54
     - 8.71
     - 9.04
   * - tile, shift, SS
     - 7019.27
     - 7020.50
     - 26.87
     - 26.87
   * - tile, shift, FF
     - 7417.05
     - 7417.40
     - 8.71
     - 9.04
   * - block, func, SS
     - 7.22
     - 7.22
     - 33.56
     - 33.56
   * - block, func, FF
     - 261.56
     - 260.95
     - 7.50
     - 7.50
   * - block, shift, SS
     - 731.98
     - 731.98
     - 26.85
     - 28.80
   * - block, shift, FF
     - 871.10
     - 871.10
     - 7.50
     - 7.50

All 16 figures agree within 2 ps, and in shift mode each worst path ends at
the same register or clock gate in both tools. In the shift files each clock
gate's test enable (``SE``) is set don't-care with ``set_logic_dc``, while
``scan_en`` stays at 1 everywhere else, because with the kit's Liberty OpenSTA
passes no rising clock edge through a gate whose test enable is a constant 1
and would leave the registers behind it untimed.

Views that rest on the SRAM macro's typical-only Liberty, or on its abstract,
are estimates, as the timing page explains: setup and hold at SS and FF on
paths through a bank, both levels' timing views, the SRAM's share of power
and drop, and every layout check inside the SRAM.

Release 1.1
-----------

The block of release 1.1 has the same ports, pins, pin order, outline,
abstract and supply pins as that of release 1.0, and uses the same tile.
Its views are written by ``make eco-views`` into
``build/eco/views/l1_cluster/`` under the same file names as above, and
``make signoff`` builds them along with those of release 1.0. A chip team
that has integrated release 1.0 replaces the block's GDS, netlist, Liberty,
SPEF and SDC files; the LEF abstract is unchanged in every pin and
obstruction.

The change adds two scan flip-flops to the top's chains. Chain 64 has 514
stages and chain 69 has 25 in release 1.1; every other chain keeps the
length in the table above. The chain listing of the changed block is
``build/eco/l1_cluster/scan_chains.txt``.

Software must treat ``LOCK`` as described in the interface page: a write to
``REGION_SIZE`` or ``MAPPING`` after ``LOCK`` is set ends with
``apb_pslverr`` = 1, and only a reset of the ``clk`` domain clears it.

Release 1.2
-----------

Release 1.2 changes the threshold voltage of cells with slack to spare in
the tile and in the top, and nothing else: ports, pins, pin order, outline,
placement, wiring, clock trees, scan chains and the LEF abstracts are those
of release 1.1. ``make recover-views`` writes the views of both levels into
``build/recover/views/NAME/`` under the same file names as above. A chip
team that has integrated release 1.1 replaces the GDS, netlists, Liberty,
SPEF and SDC files of both levels. Every worst slack of the timing views
equals that of release 1.1, and the power table above gives the figures of
both releases.

Release 1.3
-----------

Release 1.3 has the same ports, pins, pin order, outline, LEF abstract and
supply pins at both levels as release 1.2; both LEF files are byte for byte
those of the earlier releases. Inside the tile, placement, clock tree,
wiring and the order of the scan chains are new; every chain keeps its
length. The top keeps every cell's place but four named inverters, its
clock tree and its scan chains. ``make gated-views`` writes the views of
both levels into ``build/gated/views/NAME/`` under the same file names as
above. A chip team that has integrated release 1.2 replaces the GDS,
netlists, Liberty, SPEF and SDC files of both levels; the power table above
gives the figures of release 1.3.

The tile's registers behind a clock gate take their edge a gate later than
before; the tile's timing views carry that, and the block's latest clock
arrival is 583.4 ps at SS against 583.2 ps in release 1.2. The block's
worst setup slack at SS is 2.87 ps, on a path between tiles, and the hold
margin of the core response outputs in the flat check is 0.1 ps at FF; a
chip that adds wire or load on those outputs must check them again.
