Clock gating of release 1.3
===========================

Release 1.3 goes to the causes that the breakdown of release 1.1 names
(power recovery record, "Where the power is"): registers clocked in every
cycle and a clock tree whose leaves and nets toggle whether or not their
registers need the edge. The RTL gets 86 clock gates a tile (plan, "Clock
gating of release 1.3"), the tile is laid out again inside the outline,
pins and pin order of release 1.0, and the block of release 1.2 takes the
new tile's views. Runs ``g1`` to ``g13`` are layout trials of the new tile
made before this record was written and are given only as their figures
were read then; ``g14`` onwards rebuild from the committed scripts, ``m1``
is the mutant draw, ``p2`` a sign-off power trial.

The plan and its review
-----------------------

The plan lists each new gate, its registers, its enable and the saving that
the breakdown of release 1.1 gives it (1.7 mW a tile from the gates, and up
to 1.4 mW from the tree, all estimates). It was reviewed before the RTL
changed, from the requirements, the plan and the interface page alone,
working the cases that the release asks for; the three findings and their
fixes stand in the design review ("Release 1.3 clock gating").

The RTL change
--------------

``eco/gating/clock_gates.rtl.patch`` applies after the patches of release
1.1 to a copy of the sources in ``build/gated/src`` (``make gated-src``), so
that releases 1.0 to 1.2 build from the same checkout as before. Every new
gate is an ``l1_clock_gate``. The locked testbench passes on the patched
RTL in the tile's configuration and the block's (16 of 16 bench items in
``m1``; 64 local and 8 remote requests a cycle, load latencies 4 and 8 as
in every release), and ``doc/interface.rst`` is unchanged.

Synthesis of the patched tile (``build/gated/synth``): 18,584 cells, 3,574
registers, 119 clock gates, area 8,256.3 um2, against 18,802 cells and
8,220.3 um2 in release 1.0. The floorplan script of release 1.0, given the
die of release 1.0's tile, puts the SRAMs, pins and grid where they were;
the cells then fill 46.8% of the free area (release 1.0: 46.6%). Neither
the netlist nor the outline was changed to move that figure.

The tree
--------

The tree is built from the breakdown (plan, "Clock tree of release 1.3").
``flow/l1_tile/settings_gated.tcl`` holds what differs from release 1.0,
each with the run that decided it. The tree builder puts its root buffer at
the root of every gated net, so with 119 gates a ``BUFx24`` root gave 93 of
them; a ``BUFx12`` serves. ``BUFx4f`` leaves drove too weakly and the
builder added a level (816 buffers, latest register 285 ps at SS after the
tree); ``BUFx6f`` leaves gave 252 ps. Clock gates sit beside their
registers, since global placement sees their nets.

What failed on the way
----------------------

Runs ``g10`` to ``g18`` each changed one thing for a cause read from the
paths, the clock arrivals or the router's markers:

- ``g10``: hold repaired on the global routes, as in release 1.0. The
  global router's clock estimate put the latest register at 361 ps,
  against 295 ps once routed and extracted, and the repair added 1,137
  hold buffers; on the routed tile the inputs ``rst_n`` and
  ``cfg_region_size`` then missed setup by up to 31 ps through three of
  them. Hold is now repaired after the tree and on extracted wires only.
- ``g11``: every hold buffer taken out in the change round and hold
  repaired again on the extracted wires. Slew violations followed where
  the removed buffers had split loads; the change round now keeps them.
- ``g13``: the register behind ``init_req_valid`` hung on a leaf 18 ps
  after the registers' mean arrival and missed the port's budget by 14 ps,
  since the budget counts from the mean. Registers that start an output
  path within the setup margin now move up one buffer in the change round.
- ``g14``: the settings of ``g13`` rebuilt from the committed scripts gave
  the same tile: after the tree the registers spread 25.9 ps at SS (latest
  256.2 ps), once routed and extracted 68.1 ps (latest 295.8 ps), the
  difference being the detours of the gated branches below the merge
  buffer gate of bank 12. Routed setup -14.0 ps, hold -37.5 ps at 148
  ends, most of them scan inputs. The change round's incremental detailed
  route then left 11 shorts at the corners of the channel between SRAMs 10
  and 11.
- ``g15``: a second detailed route on the same database left 9.
- ``g16``: ripping up every net within 2 um of a marker and routing again
  left 29; that variant was dropped.
- Routing every signal net anew on the global routes of ``g15``'s failed
  database, the clock wires kept, left none in 240 s. A change round whose
  incremental route leaves markers now does that.
- ``g17``: two change rounds with that fallback ended at setup -19.9 ps,
  hold 4.1 ps and 28 slew violators: late leaves had moved up onto clock
  gates' outputs, and a gate keeps its size, so it drove the spread loads
  of a level. Branches no longer move onto a gate's output; the gate
  itself may move up instead.
- ``g18``: four rounds. Before rounds 2, 3 and 4 the tile stood at setup
  -0.8, 4.6 and 5.1 ps, hold 5.4, 5.7 and 5.7 ps, and 9, 19 and 0 slew
  violators; round 4 moved a single branch, which the incremental route
  could not close (6 markers), so every signal net was routed again. The
  run was cut off with the machine before its end. Clock moves now stop
  after round 2, so that a later round only repairs.

The routed tile (``g19``)
-------------------------

``g19`` rebuilt the tile from the committed scripts with the settings of
``g18`` and clock moves in the first two rounds only
(``make gated-tile``, 4 threads). After the tree the registers spread
25.9 ps at SS (latest 256.2 ps); routed and extracted 68.1 ps (latest
295.8 ps), setup -14.0 ps, hold -37.5 ps. The change rounds then gave:

.. list-table::
   :header-rows: 1

   * - Round
     - Clock moves
     - New or resized cells (hold buffers)
     - Route
     - After the round: setup, hold (ps), slew violators
   * - 1
     - 10 branches, 1 port register
     - 1,153 (879)
     - incremental, 790 s
     - -0.8, 5.4, 9
   * - 2
     - 3 branches
     - 919 (705)
     - incremental, 46 s
     - 4.6, 5.7, 19
   * - 3
     - none
     - 402 (281)
     - incremental left 8 markers after 1,161 s; every signal net routed
       anew, 522 s
     - 4.1, 7.2, 3
   * - 4
     - none
     - 264 (158)
     - incremental, 12 s
     - 5.5, 7.2, 0

The moves brought the registers to 229.2 to 265.6 ps at SS (mean 245.4,
spread 36.4 ps), against 230.4 to 278.4 ps (mean 244.9, spread 47.9 ps) in
the routed tile of release 1.0, so the block's insertion delay and skew,
set by the top's tree that stays, have room. The tile holds 29,946 logic
cells against 27,556: 119 clock gates (33), 647 clock buffers (356) and
4,380 hold buffers (2,176). Most of the new hold buffers are not repairs of
failing endpoints: at the round's 5 ps margin the repair also pads every
endpoint that meets hold narrowly, and each round padded again on the new
wires. Their chains end on 963 scan inputs, 626 data inputs and 1,138
other logic pins. The scan chains are stitched by place before the tree,
so a chain often runs from a free register into one behind a gate, whose
edge comes a gate and a leaf later; ordering the chains by gate after the
tree would take those buffers at their cause, and is left open.

The recovery
------------

The recovery stage of release 1.2 then runs on the routed tile
(``flow/l1_tile/recover.tcl`` with ``recover_start`` of the release 1.3
settings). With the port paths held, as release 1.2 held them, 82,147
cells were held and 955 of the 1,086 free cells took the regular threshold
voltage. The tile's sign-off run of that layout, ``g20``, passed every
check but one goal: leakage 2.1353 mW against at most 2.1295, of which the
SRAMs leak 2.062. The cells leak 0.073 mW against release 1.0's 0.067, the
247 extra SLVT clock buffers most of the difference. ``g21`` frees the
port paths (``GATED_RECOVER_PORT_PATHS``): 72,477 cells held and 2,492 of
3,158 free cells to the regular threshold voltage, every worst slack and
the count near each limit as before the recovery (SS setup 6.76 ps with
28 endpoints within 10 ps, FF hold 6.33 ps with 44). Its sign-off run
failed ``electrical`` on one pin: ``_21102_``, an AO332 taken from SLVT to
RVT, drove its net at 329.5 ps against 320 at SS. The stage gave back
changes only for slack, so ``g22`` also gives back the driver of any pin
over a slew or load limit (``limit_drivers`` in
``flow/common/recover.tcl``): 2,491 cells change, and that AO332 keeps its
SLVT master. The block is laid out against the views written after it.

Sign-off of the tile (``g23``)
------------------------------

``signoff run signoff/l1_tile_gated.toml -j 4 --record`` on ``g22``:
SIGNOFF PASS, 29 checks. Power at the workload 32.560 mW, of which the
SRAMs 20.849 (their clock pins now toggle only when their gate opens) and
everything else 11.710 mW, against 13.709 for the tile of release 1.0
(goal at most 12.28); leakage 2.1277 mW (at most 2.1295); SLVT share
13.3% of the tile's cells (``make gated-checks``, vt-mix, on ``g19``'s
recovery; at most 13.7%). Worst setup 6.1 ps and hold 6.2 ps. The LEF is
byte for byte that of release 1.0.

The block (``gt1`` to ``gt7``)
------------------------------

The block stage (``flow/l1_cluster/gated.tcl``) starts from the recovered
block of release 1.2 with the new tile's views. Its start missed setup by
39.5 ps at 96 endpoints on paths between tiles (a tile output now driven by
a ``BUFx2`` into 22 fF of the top's wiring) and had 22 slew violators.

- ``gt1``: one change round at the 5 ps hold margin of release 1.1. It
  closed setup but padded 3,853 hold buffers onto endpoints that met hold
  by 7.4 ps or more: the repair pads narrowly met endpoints whenever the
  margin is at or above zero.
- ``gt2``: up to three rounds, hold repaired only where it fails: 16 slew
  buffers added, 27 cells resized (12 up, 9 down, 6 threshold voltage),
  4 of the enlarged inverters legalized to a neighbouring site; setup
  9.7 ps, hold 7.4 ps, no slew violator.
- The flat check across both levels (``make gated-checks``) on ``gt2``
  then failed hold at FF by 5.5 ps (TNS -81.6 ps) on ``core_rsp_id``
  outputs driven from the tiles' merge registers. The same path read
  44.0 ps in the hand-off views, timed in OpenSTA.
- ``gt4``: the outputs repaired as if the reference came 55 ps later, from
  that 44 ps reading. The repair added 2,255 hold buffers, and was taken
  back.
- ``gt5`` (as ``gt3``, on the views of ``g22``): as ``gt2``, setup
  9.6 ps, hold 8.7 ps, 0 slew violators, 16 cells added and 27 resized.

The later runs were made from commit ``8003f2e`` rebuilt on another
machine: ``make gated-tile`` gave the tile of ``g22`` again (2,491 cells to
the regular threshold voltage, every round's figures as before), and its
sign-off run ``g24`` (``signoff run signoff/l1_tile_gated.toml -j 4``)
passed with every figure of ``g23``.

- ``gt6``: ``make gated-top`` of that commit: 15 slew buffers, 27 cells
  resized, setup 9.7 ps, hold 7.4 ps. The flat check again failed hold at
  FF by 5.5 ps on ``core_rsp_id[182]``, TNS -81.6 ps, 34 outputs below
  zero, every one a core response output (``core_rsp_id`` and
  ``core_rsp_rdata``) launched by a merge register of a tile behind its
  response gate.

Why the views and the flat check differ there. The flat check runs in the
flow's timer; the 44 ps reading came from OpenSTA. For an output's hold
check against a ``-reference_pin``, OpenSTA takes the reference register's
early clock arrival (350.6 ps at FF) and no reconvergence credit, and the
flow's timer its late arrival (402.1 ps) less the credit for the tree that
the launching register shares with it (11.4 ps): 40.1 ps apart on this
path. Timed in the flow's timer on both sides (hand-off netlists and
parasitics, FF, functional mode), the flat check read the 34 failing
outputs 5.8 to 7.3 ps below the views, and the 95 outputs within 10 ps of
their limit there 3.3 to 7.7 ps below (median over all core response
outputs 6.9 ps). The flat reference
is a tile register (``u_xbar.g_bank[6].u_arbiter.favoured_q[0]`` of
``g_tile[2]``, behind an arbiter gate) that shares less of the tree with
the launching registers than the views' reference among the top's
registers does. The merge registers of the new tile sit behind their
response gate about 33 ps before the whole block's mean arrival (319.7 ps
against 353 ps at FF). In release 1.2 the flat check met hold at FF by
7.3 ps in the functional mode and 6.1 ps in shift (``make recover-checks``,
rebuilt here). Release 1.1's change
round already repairs host and core inputs for hold with a 10 ps offset for
the same kind of difference (``port_hold_offset``); the block stage of
release 1.3 had repaired outputs without one.

- ``gt7``: the block stage also repairs host and core outputs for hold as
  if they were captured 10 ps later. In ``gt6``'s views 37 outputs met hold
  by less than 10 ps. The first round added 15 slew buffers and 36 hold
  buffers (14 endpoints below the offset at its start) and resized 27
  cells; the second had nothing to repair. Setup 9.9 ps, hold 3.0 ps with
  the offset, no slew violator. The flat check passes: setup 6.5 ps at SS,
  hold 0.1 ps at FF on ``core_rsp_rdata[485]``, an output that the stage's
  own timing read above the offset and the hand-off views, 5.7 ps.

The stage reads its own extraction with both corners loaded, and the
hand-off views and the flat check read the hand-off extraction one corner
at a time, so the offset does not carry over exactly: ``core_rsp_rdata[485]``
meets the flat check by 0.1 ps. This is the narrowest margin of release 1.3
and is listed as a weakness in the release notes.

Sign-off of the block (``gb1``)
-------------------------------

``signoff run signoff/l1_cluster_gated.toml -j 4 --record`` on ``gt7``,
with the tile's run ``g24`` as its level: SIGNOFF PASS, 30 checks, 68.9 min.
The block draws 265.898 mW at the workload, each tile counted with the
32.56 mW of its own run; less the eight tiles' SRAMs (8 x 20.849 =
166.793 mW) that is 99.105 mW outside the SRAMs, against 115.176 mW in
release 1.1 and a target of at most 103.66 mW: 14.0% below release 1.1.
The top's own cells leak 0.196 mW (at most 0.2958). Worst setup 2.87 ps
(SS), hold 7.43 ps (FF), both modes and all three corners met; static
drop 0.73%. The change: 51 cells added (15 slew buffers, 36 hold
buffers), none removed, 27 resized, 4 moved (the four named inverters),
480 nets routed again. The ``frozen`` check passed with those four
exceptions, every goal passed, and the figures went to
``runs/signoff.csv``. The mutants are those of ``m1``: the same three
survivors (``runs/mutants.rst``).

On the same layouts: ``make gated-checks`` passed (flat setup 6.5 ps at SS
and hold 0.1 ps at FF; latest clock arrival 583.4 ps at SS against 590,
skew 64.6 ps at SS and 51.7 ps at FF; every chain of both levels shifts;
SLVT 11.1% of the tile's cells, 12.6% of the block's, 25.4% of the top's
own), ``make gated-check-rules`` (0 violations of the three rules at both
levels), ``make gated-check-abstract`` (2,237 reserved M7 tracks open; the
block's abstract is byte for byte that of release 1.2),
``make gated-grid-drop`` (1.47%), ``make gated-check-handoff`` (16 of 16
worst slacks within 2 ps of sign-off, largest difference 0.97 ps) and
``make gated-equiv`` (both netlists proved against the patched RTL).

Release runs: ``signoff run signoff/l1_tile_gated.toml --release``
(``g25``) passed, 30 checks, 35.2 min, and ``signoff run
signoff/l1_cluster_gated.toml --release`` (``gb2``) passed, 31 checks,
65.6 min, its ``record`` check finding the 23 recorded figures of ``gb1``
within bounds. Both ran in the project folder, so that ``lock`` compared
the locked files, each with an ``--out`` of its own beside the runs above.

Endpoints near their limit
--------------------------

Endpoints within 10 ps of their limit (``make gated-near-limit``, on the
hand-off views, functional mode, setup at SS and hold at FF, timed in
OpenSTA), release 1.2 against release 1.3 (``g22`` and ``gt7``):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, release 1.2
     - Hold at FF, release 1.2
     - Setup at SS, release 1.3
     - Hold at FF, release 1.3
   * - Tile
     - 24 (worst 3.40 ps)
     - 13 (8.71 ps)
     - 11 (6.12 ps)
     - 44 (6.20 ps)
   * - Block
     - 1 (7.22 ps)
     - 31 (7.46 ps)
     - 7 (2.87 ps)
     - 34 (7.43 ps)

Breakdown after the change
--------------------------

``python3 scripts/power_breakdown.py --level l1_tile --run
build/signoff/l1_tile_gated --def build/gated/l1_tile/final.def`` on
``g24`` (TT, bench ``workload``), against the tile of release 1.0 in the
power recovery record:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Power (mW)
   * - SRAM macros
     - 16
     - 19.729
   * - Clock tree buffers and inverters
     - 647
     - 2.950
   * - Clock gates
     - 119
     - 0.118
   * - Registers
     - 3,574
     - 2.366
   * - Hold buffers
     - 4,380
     - 0.539
   * - Setup repair buffers and inverters
     - 5,245
     - 2.701
   * - Slew and load repair buffers
     - 323
     - 0.117
   * - Port buffers
     - 994
     - 0.418
   * - Buffers and inverters of synthesis
     - 2,920
     - 0.415
   * - Other logic
     - 11,728
     - 2.087

The instances sum to 31.440 mW of the run's 32.560 mW; the rest is the
wires' switching that the report gives to no instance. The 119 gates hold
3,361 of the 3,574 registers and are open in 32.1% of the cycles on
average, weighted by registers. The merge unit's 728 registers draw
0.557 mW, the crossbar's 144 0.109 mW.

Steps, savings and costs
------------------------

Each step against the layouts of release 1.2 (runs ``r20`` and ``r21``,
whose tile is that of release 1.0 recovered); power at TT at the workload,
slack in ps at sign-off, endpoints within 10 ps of their limit on the
hand-off views (SS setup and FF hold).

.. list-table::
   :header-rows: 1

   * - Step
     - Power
     - Cells
     - Slack
     - Near the limit
   * - Clock gates and the new tile, with its recovery (``g22``, judged in
       ``g24``)
     - tile 37.320 to 32.560 mW; outside its SRAMs 13.697 to 11.710 mW
       (-1.987 mW), its SRAMs 23.623 to 20.849 mW; leakage 2.126 to
       2.128 mW
     - 27,540 to 29,930 placed: gates 33 to 119, clock buffers 356 to
       647, hold buffers 2,176 to 4,380
     - setup +4.7 to +6.1, hold +9.0 to +6.2
     - 24 and 13 to 11 and 44
   * - Recovery of the new tile alone (``g22`` against ``g19``)
     - leakage 2.1353 mW with the port paths held (``g20``) to 2.1277 mW
     - 2,491 cells to the regular threshold voltage, none added
     - every worst slack of the stage's own timing kept
     - as before the recovery in the stage's own timing
   * - Block stage on the new tile's views (``gt7``, judged in ``gb1``)
     - block 303.966 to 265.898 mW; outside the SRAMs 114.982 to 99.105 mW;
       the top's own cells and wires 5.406 to 5.422 mW, leakage 0.196 mW
       both
     - 51 added, 27 resized, 4 moved, 480 nets routed again
     - setup +7.2 to +2.9, hold +7.5 to +7.4; flat hold +6.1 to +0.1
     - 1 and 31 to 7 and 34

The plan's estimate was 1.7 mW a tile from the gates and up to 1.4 mW
from the tree; the tile's power outside its SRAMs fell by 2.0 mW, and its
SRAMs, whose clock pins now toggle only behind their gates, by 2.8 mW more,
which the block's target does not count. Eight tiles give 15.9 mW of the
block's 15.877 mW fall outside the SRAMs; the top's own change added
0.016 mW.

Weakness found on the way: a single ``make -j`` over the tile and the top
of release 1.0 from an empty build synthesized the top before the tile's
timing view existed, since the view that the top's synthesis reads is
chosen when make starts, and so gave another top (its route then broke
the scan chains of release 1.1's stage). The flow's own targets build the
levels in separate make runs, and then every DEF equals the recorded
digests.
