Clean-checkout sign-off and release 1.0
=======================================

Each run here is one ``make signoff`` in a fresh clone with an empty build
folder, at a fixed thread count (4 threads a tool, ``-j 8`` in sign-off),
which rebuilds both levels from the RTL, writes the views, runs the sign-off
command on each level, the tile first, and then the project's own checks.

``s21``: the layouts of ``s19`` and ``s20`` rebuilt
---------------------------------------------------

Commit ``49d5230``, with the locked outline goals (tile at most 18,500 um2,
block at most 170,000 um2). Wall time 42.2 min. Both levels ended SIGNOFF
PASS, the tile with 28 checks and the block with 29, and every own check
passed. Every recorded figure came out as in ``s19`` and ``s20``:

.. code-block:: text

   SIGNOFF PASS l1_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  goals        5 of 5 items passed
   PASS  record       22 of 22 items passed
   setup_slack_ns 0.0047 (tile) 0.0072 (block), hold_slack_ns 0.009 (both), ir_drop_pct 0.368 and 0.809

``lock`` reads N/A in a clone, since the locked files are compared only in
the project folder.

Parasitics of the hand-off, and hold across the hierarchy
---------------------------------------------------------

The hand-off SDC files were checked against sign-off in plain OpenSTA on the
layouts of ``s21``. With the views' parasitics, which the router's own
extractor wrote, the block's worst setup path read 15.10 ps against
sign-off's 7.23 ps. The path was the same; the router's extraction put about
9 ps less delay along its 32 stages. OpenROAD's extractor with the
platform's via resistances wrote a SPEF equal to sign-off's, and with it the
block read 7.23 ps of setup and 35.78 ps of hold, as sign-off did. The
hand-off parasitics now come from that extractor.

The flat check of both levels then read hold inside the tiles with these
parasitics, and failed at FF by 0.33 ps (0.11 ps in OpenSTA):

.. code-block:: text

   Startpoint: host_req_wdata[0] (input port clocked by clk)
   Endpoint: u_host_port.u_request.spare_q[15]$_DFFE_PP_
      331.56 ^ g_tile[0].u_tile/g_core[4].u_port.u_port.head_q[49]$_DFFE_PP_/CLK
      331.56 v input external delay
      407.31   data arrival time
      407.64   data required time
       -0.33   slack (VIOLATED)

The input budget counts from the whole block's mean clock arrival, and the
tiles' registers bring that mean about 8 ps earlier than the mean of the
top's own registers, from which the top's own constraints count. Sign-off of
the block read the same path at +8.23 ps. The change round now repairs host
and core inputs for hold as if they arrived 10 ps earlier
(``port_hold_offset``). That top, ``c17``, took 72 cells more than ``c16``,
and the flat hold at FF rose to +7.3 ps (func) and +6.1 ps (shift). The
block's own hold at FF went from 9.0 to 7.5 ps, on a scan path inside the
crossbar buffers that the repair left at its 5 ps margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``s21`` (``c16``)
     - ``c17``
   * - Flat setup, SS (sign-off's parasitics)
     - 8.0 ps
     - 8.0 ps
   * - Flat hold, FF (sign-off's parasitics)
     - -0.3 ps
     - 6.1 ps
   * - Block hold, sign-off
     - 9.0 ps
     - 7.5 ps
   * - Latest clock arrival and skew, SS
     - 578.1 ps and 62.4 ps (router's parasitics)
     - 583.1 ps and 64.3 ps
   * - Top's own cells
     - 28,712
     - 28,784

``s22`` and ``s23``: the first build of the release candidate
--------------------------------------------------------------

Commit ``e75f8cf``, with ``c17``, the hand-off views and their checks. Wall
time 59.3 min, the tile's release run alongside. Both levels ended SIGNOFF
PASS and every own check passed, with the figures of the README:

.. code-block:: text

   SIGNOFF PASS l1_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   rsp-bound     PASS  PASS: no remote response buffer held more than 3 entries or used one above entry 3
   check_abstract: PASS, 9898 rectangles read, 2237 reserved M7 tracks checked, VDD and VSS pinned on M8 and M9
   PASS: 0 of 16 slacks differ from sign-off by more than 2.0 ps or could not be read; 1 more differ as the integration notes explain

The release runs of ``s23`` passed at both levels on those layouts. A
comparison with the trial build of the same layouts showed one fault in the
views, though. The block's view run wrote the router's parasitics under the
name of the hand-off SPEF, beside the copy of OpenROAD's extraction, so which
one the folder kept depended on make's order. In ``s22`` all three files came
from OpenROAD's extractor; in the trial build the typical and fast ones did
not, and OpenSTA read the block's FF hold 1.2 ps away from sign-off. The
view run now keeps its parasitics in the work folder, and the release is
built again from that commit.

``s24`` and ``s25``: release 1.0
--------------------------------

Commit ``4a9c3f8``: ``e75f8cf`` with the view run's
parasitics moved to the work folder and these records. ``make signoff``
from a clean clone took 53.0 min. Both levels ended SIGNOFF PASS and every
own check passed. All three hand-off SPEF files of each level came from
OpenROAD's extractor, and every sign-off figure, every own check and the
hand-off comparison came out exactly as in ``s22``, apart from the
simulator's run times.

.. code-block:: text

   SIGNOFF PASS l1_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flat-timing   PASS  PASS: no negative slack in any mode or corner
   clock-levels  PASS  PASS: latency and skew within target at SS and FF
   scan-shift    PASS  PASS: every chain of both levels shifts the pattern at its listed length
   rsp-bound     PASS  PASS: no remote response buffer held more than 3 entries or used one above entry 3
   check_abstract: PASS, 9898 rectangles read, 2237 reserved M7 tracks checked, VDD and VSS pinned on M8 and M9
   PASS: 0 of 16 slacks differ from sign-off by more than 2.0 ps or could not be read; 1 more differ as the integration notes explain
   signoff: no level and no check failed

The block's recorded figures that ``c17`` moved (hold slack 9.04 to
7.50 ps, cell area, power, wire length) were renewed in ``runs/signoff.csv``
by a ``--record`` run of the checks that give them (slack, size, placement,
routing, power) on the layouts of ``s24``. The tile's figures did not move.

``s25`` ran the sign-off command with ``--release`` on both levels of those
layouts, the tile first:

.. code-block:: text

   SIGNOFF PASS l1_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is N/A in a clone, where the locked files are not at hand; the
project folder's own runs compare them. The hand-off comparison table in the
integration notes of ``4a9c3f8`` still held two rows of the trial build for
the block at FF (the router's parasitics); the later record commit replaces
them with those of ``s24``.

``s26`` and ``s27``: release 1.1
--------------------------------

Commit ``3118a48``, the first with release 1.1 whole: the hand-off shift
constraints that time every register, the ``LOCK`` register as patches in
``eco/``, the change stage on the routed block and its sign-off
configuration, and the records of run ``e1``. ``make signoff`` from a clean
clone took 105.3 min (6,316 s), its first 18 minutes beside the CI run of
the same commit (``.ci/run`` in another clean clone, passed in 18.2 min) and
its last 12 beside the release run ``s27``. It ended with no level and no
check failing, the proof of the changed block against the patched RTL
(``make eco-equiv``) among them:

.. code-block:: text

   SIGNOFF PASS l1_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS l1_cluster_eco: 31 passed; not applicable: lock, antenna, rebuilt
   flat-timing   PASS  PASS: no negative slack in any mode or corner
   clock-levels  PASS  PASS: latency and skew within target at SS and FF
   scan-shift    PASS  PASS: every chain of both levels shifts the pattern at its listed length
   rsp-bound     PASS  PASS: no remote response buffer held more than 3 entries or used one above entry 3
   PASS: 0 of 16 slacks differ from sign-off by more than 2.0 ps or could not be read
   PASS: 0 of 8 slacks differ from sign-off by more than 2.0 ps or could not be read
   signoff: no level and no check failed

The clean build gave the same DEF files of the tile and of the block of
release 1.0 as the build of ``s24``, and the same netlists, so ``make tile
top`` rebuilds release 1.0 exactly; the GDS files differ only in the bytes
that the stream writes afresh each time. The change stage gave the same
patch (26 sinks, 100 gates, 2 registers) and the same DEF and netlist as
run ``e1``, and every sign-off figure and own check of the changed block
came out as in ``e1``. The changed block's ``record`` check compared its 22
figures with those that ``e1`` wrote to ``runs/signoff.csv``.

``s27`` ran the sign-off command with ``--release`` on the changed block of
``s26``:

.. code-block:: text

   SIGNOFF PASS l1_cluster_eco: 31 passed; not applicable: lock, antenna, rebuilt

It took 39.4 min. The release bars passed on the same figures as ``s26``,
the survivors of the mutant draw included, and the ``record`` check found
all 22 figures within 2% of ``runs/signoff.csv``.

The rule deck of sign-off's ``drc`` check runs on a drawn sample of
windows in every run, these included: 40 of the tile's 196 and 348 of the
block's 1,740. The other windows of the die were not run.

``lock`` is N/A in a clone, where the locked files are not at hand; the
project folder's runs of the change (``e1``) compared them and passed.

Rule-check reports of the hand-off
----------------------------------

``make views`` puts each level's manufacturability rule check beside its
views (``NAME.rules.txt``). From ``s22`` and ``s24``, which agree:

.. list-table::
   :header-rows: 1

   * - Level
     - Rule
     - Items checked
     - Violations
   * - ``l1_tile``
     - clock trunks on M4 and M5
     - 155 clock nets, 6,733.4 um of wire, 9.6 um of it off M4 and M5 in
       pieces of at most 1 um that reach pins
     - 0
   * - ``l1_tile``
     - a free site beside cells with six or more signal pins
     - 7,536 placed cells of 150 such masters
     - 0
   * - ``l1_tile``
     - nothing on the reserved M7 tracks
     - the tile routes on M1 to M5 only
     - 0
   * - ``l1_cluster``
     - clock trunks on M6 and M7
     - 226 clock nets, 18,461.2 um of wire, 61.4 um of it off M6 and M7 in
       pieces of at most 1 um that reach pins
     - 0
   * - ``l1_cluster``
     - a free site beside cells with six or more signal pins
     - 3,451 placed cells of 150 such masters
     - 0
   * - ``l1_cluster``
     - nothing on the reserved M7 tracks
     - 120,801 shapes on M7 against the tracks at x = 0.208 um plus
       multiples of 0.256 um
     - 0

``s30`` and ``r23``: release 1.2
--------------------------------

Commit ``b5080f4``, the release commit of 1.2: release 1.1 with the power
recovery of both levels, their sign-off configurations and the records of
its runs. ``make signoff`` from a clean clone, on a machine
with a new, empty cache, took 326.0 min (19,558 s). Of that, the builds of release
1.0, the change of 1.1 and the recovery of 1.2, with their views, took 43
min; the rest is the sign-off command on five configurations and the own
checks. Three sign-off runs with ``--only drc`` on other draws of windows
(below) and the release run ``r23`` ran beside it, so its sign-off runs
took longer than alone. It ended:

.. code-block:: text

   SIGNOFF PASS l1_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS l1_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS l1_cluster_eco: 31 passed; not applicable: lock, antenna, rebuilt
   SIGNOFF PASS l1_tile_recover: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   OPEN  goals        23 of 25 items passed
   SIGNOFF OPEN l1_cluster_recover (not signed off): 29 passed; open: goals; not applicable: lock, antenna, rebuilt, faults
   flat-timing   PASS  PASS: no negative slack in any mode or corner
   clock-levels  PASS  PASS: latency and skew within target at SS and FF
   scan-shift    PASS  PASS: every chain of both levels shifts the pattern at its listed length
   check_abstract: PASS, 9898 rectangles read, 2237 reserved M7 tracks checked, VDD and VSS pinned on M8 and M9
   PASS: 0 of 16 slacks differ from sign-off by more than 2.0 ps or could not be read
   signoff: no level and no check failed

The own-check lines shown are those of the recovered block; the block of
1.0 and the changed block printed the same PASS lines (the changed block's
hand-off check reads 8 slacks). The proofs of the changed and the recovered
netlists against their RTL (``make eco-equiv``, ``make recover-equiv``)
passed. The recovered block is OPEN on its two power goals only, as in ``r21``:
every check passed but ``goals``, and ``signoff/pending`` lists the two
items. Every figure that ``runs/signoff.csv`` holds for the five
configurations came out equal at its recorded precision (tile 19, block of
1.0 20, changed block 20, recovered tile 20, recovered block 21 figures), so
the clean checkout rebuilds the layouts of releases 1.0, 1.1 and 1.2 to the
same sign-off results. The DEF files and netlists of the builds of ``r20``
and ``r21`` were not kept, so byte identity with them was not checked here;
their digests from this run, as the sign-off reports list them, are for the
next rebuild to compare:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
   * - ``build/l1_tile/final.def``
     - ``0fc6b20d8cea7412``
   * - ``build/l1_tile/synth.v``
     - ``c95c4ed1a2d5e429``
   * - ``build/l1_cluster/final.def``
     - ``a2d777be37f9ebc5``
   * - ``build/eco/l1_cluster/final.def``
     - ``6dc1fc8151cdafe9``
   * - ``build/recover/l1_tile/final.def``
     - ``5c013dc8541d3e96``
   * - ``build/recover/l1_cluster/final.def``
     - ``5fe6f2e05849ca17``

``r23`` ran the sign-off command with ``--release`` on the recovered block
of ``s30``, in the project folder so that ``lock`` compared the locked
files:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   FAIL  goals        23 of 25 items passed
           fail power_mw: 303.97 (at most 292.7) [open: power target missed after three attempts ...]
           fail logic_power_mw: 114.98 (at most 103.66) [open: as power_mw ...]
   SIGNOFF FAIL l1_cluster_recover (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

It took 84.3 min (5,056 s), beside the sign-off runs of ``s30``. Under the
release bars the two open power goals fail the run, as they must; every
other check passed with the figures of ``r21``, and the ``record`` check
found its 23 items within bounds.

The recovered tile's release run is ``r22``, which passed (30 checks).

``s31`` and ``gb3``: release 1.3
-------------------------------

Commit ``3e86ba2``: release 1.2 with the clock gates, the new tile, the
block stage and the sign-off configurations of release 1.3. ``make
signoff`` from a clean clone, with a new, empty build folder, took
118.1 min (7,088 s) on the machine of ``gb1``, beside the release run
``gb2`` and a local CI run: about 46 min for the builds of every release
and their views, 25 min for the tile's sign-off, 36 min for the block's and
11 min for the own checks. It ended:

.. code-block:: text

   SIGNOFF PASS l1_tile_gated: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for l1_cluster_gated: run once with --record, and commit it
   SIGNOFF FAIL l1_cluster_gated (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults
   flat-timing   PASS  PASS: no negative slack in any mode or corner
   clock-levels  PASS  PASS: latency and skew within target at SS and FF
   scan-shift    PASS  PASS: every chain of both levels shifts the pattern at its listed length
   vt-mix        PASS  PASS: the block at most 16.7%, the tile at most 13.7%
   check_abstract: PASS, 9898 rectangles read, 2237 reserved M7 tracks checked, VDD and VSS pinned on M8 and M9
   PASS: 0 of 16 slacks differ from sign-off by more than 2.0 ps or could not be read
   signoff: failed: l1_cluster_gated

The proofs of both new netlists against the patched RTL (``make
gated-equiv``) passed. The block's run failed on ``record`` alone: the figures of ``gb1`` were
committed in the next commit, so commit ``3e86ba2`` holds no row for the
block, and sign-off treats a missing row as a fault. Every other check of
the block passed, and its 21 figures equal the rows of ``gb1`` that the
next commit added. The endpoints near their limit came out as in
``runs/clock_gating.rst``, and the flat check read setup 6.5 ps at SS and
hold 0.1 ps at FF, as on ``gt7``. Every DEF of the clean build has the
digest of the build that ``gb1`` judged:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
   * - ``build/l1_tile/final.def``
     - ``0fc6b20d8cea7412``
   * - ``build/l1_cluster/final.def``
     - ``a2d777be37f9ebc5``
   * - ``build/eco/l1_cluster/final.def``
     - ``6dc1fc8151cdafe9``
   * - ``build/recover/l1_tile/final.def``
     - ``5c013dc8541d3e96``
   * - ``build/recover/l1_cluster/final.def``
     - ``5fe6f2e05849ca17``
   * - ``build/gated/synth/synth.v``
     - ``efd21c14ed394c8f``
   * - ``build/gated/l1_tile/final.def``
     - ``acae001d9c159a91``
   * - ``build/gated/l1_cluster/final.def``
     - ``99f43f2ef40e17e1``

Releases 1.0 to 1.2 thus rebuild to the digests of ``s30``. In the same clone, brought up to
commit ``b39ff48``, which adds only records and documents to ``3e86ba2``,
``signoff run signoff/l1_cluster_gated.toml -j 8`` on the layouts of
``s31`` (run ``gb3``, 32.4 min) ended ``SIGNOFF PASS l1_cluster_gated: 30
passed``, its ``record`` check finding the 23 figures of ``gb1`` within
bounds.

A whole ``make signoff`` of the commit that holds the records of release
1.3 has not been run; from these figures it takes about two hours here.

Further draws of the rule deck's windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sign-off run checks a drawn sample of windows with the rule deck. On
the recovered GDS files of ``s30``, ``signoff run --only drc --seed N`` drew
others: seeds 2 and 3 on the recovered tile (40 windows each) and seed 2 on
the recovered block (348 windows). All three passed with no violation,
beside the markers of the rules that stock blocks break too, which sign-off
does not judge (9,173 in the tile, 139,634 in the block). By the centre of
each window's shapes on a grid of 14 by 14, the tile's default draw and
these two cover 86 of its 196 windows; the block's two draws were not
compared. The other windows were not run.

``s32``: release 1.4
--------------------

Commit ``a1d1b98``: release 1.4's build inputs and configurations, in which
``make repair-tile`` also synthesizes the repaired tile that the tile's
sign-off configuration reads for its ``size``, ``equiv`` and ``gatesim``
checks. ``make signoff`` from a clean clone, with a new, empty build folder
and 4 threads a tool, ``-j 8`` in sign-off, took 126.6 min (7,597 s): 56.2
min for the builds of every release and their views, the first 20.7 min of
them beside a local ``.ci/run`` (below), 20.1 min for the tile's sign-off,
38.8 min for the block's and 10.5 min for the own checks. It ended:

.. code-block:: text

   PASS  size         2 of 2 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  gatesim      24 of 24 items passed, 985 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS l1_tile_repair: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  faults       2 of 2 items passed, 335 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS l1_cluster_repair: 31 passed; not applicable: lock, antenna, rebuilt
   flat-timing   PASS  PASS: no negative slack in any mode or corner
   clock-levels  PASS  PASS: latency and skew within target at SS and FF
   scan-shift    PASS  PASS: every chain of both levels shifts the pattern at its listed length
   vt-mix        PASS  PASS: the block at most 16.7%, the tile at most 13.7%
   check_abstract: PASS, 9898 rectangles read, 2237 reserved M7 tracks checked, VDD and VSS pinned on M8 and M9
   PASS: 0 of 16 slacks differ from sign-off by more than 2.0 ps or could not be read
   signoff: no level and no check failed

The first five lines are the tile's, the next three the block's, the rest the own
checks. The proofs
of both changed netlists against the repaired RTL (``make repair-equiv``)
ended ``EQUIVALENT``. Every figure of the two reports that
``runs/signoff.csv`` records (20 of the tile, 22 of the block) equals its
row from ``rs1`` and ``rs2``: block 292.779 mW, 99.106 mW outside the SRAMs,
setup 2.87 ps and hold 7.50 ps; tile 35.920 mW, setup 6.13 ps and hold
6.17 ps. The flat check read setup 6.5 ps at SS and hold 0.1 ps at FF, the
clock check 583.5 ps of latency and 64.7 ps of skew at SS, and the
endpoints near their limit came out as in ``runs/repair.rst`` (tile 11 and
44, block 7 and 34, then 7 and 36). Every DEF of the clean build has its
recorded digest:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
   * - ``build/l1_tile/final.def``
     - ``0fc6b20d8cea7412``
   * - ``build/l1_cluster/final.def``
     - ``a2d777be37f9ebc5``
   * - ``build/eco/l1_cluster/final.def``
     - ``6dc1fc8151cdafe9``
   * - ``build/recover/l1_tile/final.def``
     - ``5c013dc8541d3e96``
   * - ``build/recover/l1_cluster/final.def``
     - ``5fe6f2e05849ca17``
   * - ``build/gated/synth/synth.v``
     - ``efd21c14ed394c8f``
   * - ``build/gated/l1_tile/final.def``
     - ``acae001d9c159a91``
   * - ``build/gated/l1_cluster/final.def``
     - ``99f43f2ef40e17e1``
   * - ``build/repair/synth/synth.v``
     - ``dc1d233426ca7f7e``
   * - ``build/repair/l1_tile/final.def``
     - ``c1def579a6737c87``
   * - ``build/repair/l1_cluster/final.def``
     - ``b1a8b85d261c4aa9``

The last two are the digests of the layouts that ``rs1`` to ``rs4``
judged. The repaired tile's synthesis has no earlier recorded digest; its
figures (18,794 cells, 3,574 registers) equal those of ``rs1``.

CI wall time
------------

CI runs ``.ci/run``, which calls ``make ci``, on a clean checkout at each
landing. The landing of commit ``a757458``, the last record of release 1.1,
passed CI in 1,212 s (20.2 min, as the CI service reported it), and a local
``.ci/run`` of ``3118a48`` passed in 18.2 min (``s26`` above). The landing
that ended at commit ``6038e3a``, which brought release 1.2's recovery, its
sign-off configurations and its records, passed CI in 883 s (14.7 min, as the CI
service reported it). Release 1.2 adds nothing to ``make ci``: it changes
neither RTL nor testbench, and the recovery runs only under ``make
signoff``.

The landing that ended at commit ``8003f2e``, which added release 1.3's
lock, design and bench checks to ``make ci``, passed CI in 2,397 s
(40.0 min, as the CI service reported it), twice the 20 minutes that CI
should stay near. A local ``.ci/run`` of commit ``3e86ba2`` from a clean
clone, with an empty ``HOME``, on the machine of ``gb1`` while two other
sign-off runs shared it, passed in 1,281 s (21.4 min): the function runs of
releases 1.0 and 1.1 took 6.3 min, those of release 1.3 2.5 min, the
mutants 7.4 min and the layout, logic and own checks 5.3 min. Release 1.3
adds 2.5 min to the checks; the rest of the service's figure was not
traced. The landing that ended at commit ``ec9044a``, with release 1.3's
records, passed CI in 1,391 s (23.2 min, as the CI service reported it),
close to the local figure; the 2,397 s of the landing before it stays
unexplained.

Release 1.4 moves CI from release 1.0's RTL to the delivered one: the
function, coverage and mutant runs, the tile through placement, early
sign-off and the proofs all run on the repaired RTL, and the function runs
of releases 1.0, 1.1 and 1.3 go. A local run of the new ``make ci`` from an
empty ``build/ci``, on the machine of ``rs1`` while a release build and two
sign-off runs shared it, passed in 21.4 min: function and coverage of both
levels 5.5 min, the block's mutants 10.5 min, the tile through placement
with its gate and floorplan check 0.4 min, logic, early sign-off and proofs
4.3 min, and the own checks 0.6 min. A ``.ci/run`` from a clean clone of
commit ``0c61a3e``, which holds the final RTL, bench and CI of release 1.4,
with an empty ``HOME``, passed in 18.9 min (1,135 s) on the same machine
while the block's release run shared it.

The landing that ended at commit ``96bf276``, with release 1.4's records,
passed CI in 1,188 s (19.8 min, as the CI service reported it). A local
``.ci/run`` of commit ``a1d1b98`` from a clean clone, with an empty
``HOME``, passed in 20.7 min (1,242 s) while the builds of ``s32`` shared
the machine; ``make ci`` runs the same steps as at ``0c61a3e``.
