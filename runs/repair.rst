Repairs of release 1.4
======================

Release 1.4 mends two faults that every earlier release carries, both seen
at the block's ports, and takes the static drop of each level at the 1.5 mW
per SRAM that the drop limit assumes. The RTL changes are a patch applied
after those of releases 1.1 and 1.3 (``eco/repair/``), and both levels take
them as changes on the routed databases of release 1.3, which make still
builds to its recorded digests. Runs ``p1``, ``rt1`` and ``rb1`` to ``rb3``
are stage runs of this record, ``rs1`` onwards its sign-off runs.

The faults
----------

*A refused APB write that was applied.* After a ``clk`` reset the ``clk``
side of the APB block re-armed as soon as the ``pclk`` side's echo of its
down state was low. That echo was a level tied to no particular reset and
takes about three ``pclk`` cycles to come back after the ``clk`` side is up
again. A second reset of 4 to 6 ``clk`` cycles inside that round trip found
the echo still low from the first one, so the ``clk`` side re-armed on the
first edge after the second reset, while the ``pclk`` side had seen that
reset late, in one synchroniser stage, or not at all. The ``pclk`` side
then took the next access on its stale up state, the ``clk`` side applied
it, and the ``pclk`` side ended the same access with ``apb_pslverr`` = 1
when the late dip reached it. In a sweep of the second reset's start over
0 to 24 ``clk`` cycles after the first reset ends, about one case in ten
split this way.

*Ports open through a reset in test mode.* ``port_open`` was the level's
reset ORed with ``test_mode``, and test mode bypassed every reset register
down to the local ones. With ``test_mode`` = 1 the ready copy registers of
the skid buffers therefore stayed high through a ``clk`` reset while the
buffers dropped what they took, and those requests were never answered.
Removing the OR alone makes ``port_open`` and the local reset one pin in
test mode: ready is then seen high one edge after the buffer leaves reset,
and a held request is loaded at the release edge and again when ready is
seen, so it is taken twice.

The RTL change
--------------

The APB block keeps a generation bit in the ``clk`` domain. While that
domain is in reset the bit is held at the complement of the ``pclk``
side's echo, as the ``clk`` side sees it, so every reset leaves the two
different. The ``pclk`` side copies the generation into its echo only with
no request open, raises a request only while the two agree, and ends an
open access with an error when the generation it sees changes. The ``clk``
side serves only while the echo it sees equals its generation, and only
once it has seen the request low after its reset (plan, "APB register
block"). The registers keep their old names (``armed_q`` is the generation,
``up_echo_q`` the echo), so the block's change reuses their cells.

Test mode keeps the local reset register of each tile and of the top's own
logic, and ``port_open`` is the incoming reset in both modes, so ready
falls on the edge on which the logic enters reset and rises on the edge on
which it leaves, as in functional mode (interface page, Test).

The first form of the APB change lacked the wait for the request to fall.
The gate-level runs of the tile's sign-off (``gatesim``), which start the
registers at ones, failed in ``reset_clk``, ``reset_apb``, ``mapping`` and
``random`` seed 3 with it::

    ERROR t=219.317ns edge 186: APB read of 004 returned 00000001, expected 00000000
    ERROR t=289.317ns edge 246: APB write of 00000002 to 000 ended with pslverr 1, expected 0

At power-up the ``clk`` domain left reset before ``presetn`` had cleared the
``pclk`` side, whose request and echo started at 1. The ``clk`` side took
its generation from that echo, and when ``presetn`` cleared echo and
request on one edge, the ``clk`` side saw the echo match while the stale
request was still high behind its synchroniser, and served it with the
held registers' power-up contents: a write of 1 to ``LOCK`` and to
``MAPPING``. The handshake of release 1.0 had guarded against this by
waiting for the request to fall after a reset; ``idle_q`` brings that back.

The bench and its faults
------------------------

Two bench runs test the faults (``+test=apb_rereset`` and
``+test=test_reset``, in ``eco/repair/repair.tb.patch``), and
``tests/faults/`` holds each fault as a deliberate test bug that the block's
sign-off must see the bench fail (``faults``): ``apb_early_rearm.patch``
brings back the handshake of release 1.3 and ``test_mode_ports_open.patch``
its reset in test mode.

The tile's change
-----------------

In release 1.3's synthesis four gates read ``test_mode``: the local reset
select (two gates) and ``port_open`` (two). The repaired RTL is that logic
with ``test_mode`` at 0, so ``flow/l1_tile/repair.tcl`` ties those four
pins low, each with a tie cell beside its gate, and routes the five nets
whose pins changed. A fresh synthesis of the repaired tile differs from
release 1.3's in 3,303 cones, since it maps the whole tile afresh, so the
tile takes no cone patch. Run ``rt1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ``rt1``
   * - Setup WNS at SS, hold WNS (stage's own timing)
     - 5.5 ps, 7.2 ps
     - 5.5 ps, 7.2 ps
   * - Cells added, removed, moved
     -
     - 4, 0, 0
   * - Nets routed again, router markers
     -
     - 5, 0

The block's change
------------------

``flow/l1_cluster/repair.tcl`` follows release 1.1's change script: the
cones of the APB block that differ between the syntheses of releases 1.1
and 1.4 (``scripts/eco_cones.py``) go into the routed block of release 1.3
with only their new cells placed, and the gates that no longer drive
anything are removed. The top's own four gates that read ``test_mode`` (the
local reset's bypass and ``port_open``) are tied, and the synchronisers' and
distribution register's bypasses and the tiles' pins stay on it. The
routed block had turned some of ``test_mode``'s copies around behind
inverters, so the tie-off follows buffers and inverters and ties a pin high
where it saw the inverse (the bypass's ``B1``).

In ``rb1`` the new cones took the local reset from its register's output,
which the repaired netlist names as their leaf, but in the routed block the
tied bypass stands between that register and its tree. The leaf was a long
way from the APB block, and setup missed by 65.9 ps::

    Startpoint: u_rst_local.rst_q$_DFF_P_
    Endpoint: u_apb_regs.region_size_q[0]$_DFFE_PP_
       140.4  872.0 ^ load_slew29110/Y (BUFx3_ASAP7_75t_R)
       280.1 1152.0 ^ load_slew29111/Y (BUFx3_ASAP7_75t_R)
       193.9 1345.9 ^ load_slew29112/Y (BUFx3_ASAP7_75t_R)
       -65.9   slack (VIOLATED)

The stage now names that leaf an alias of the bypass's output, inverted,
whose nearest copy lies beside the APB block (``rb2``). ``rb3`` adds the
wait for the request to fall, one new register that follows ``ack_q`` in
its scan chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ``rb1``
     - ``rb2``
     - ``rb3``
   * - Setup WNS at SS, hold WNS (stage's own timing)
     - 9.9 ps, 8.7 ps
     - -65.9 ps, 8.7 ps
     - 9.9 ps, 8.7 ps
     - 9.9 ps, 8.7 ps
   * - Cells added (gates, leaf inverters, ties, registers, slew buffers), removed
     -
     - 128 (121 with the leaf inverters, 4, 0, 3), 106
     - 126 (108, 14, 4, 0, 0), 100
     - 124 (105, 14, 4, 1, 0), 100
   * - Nets routed again
     -
     - 190
     - 191
     - 192

Both changed netlists prove equal to the repaired RTL (``make
repair-equiv``).

Static drop at 1.5 mW per SRAM
------------------------------

The tiles' settings added 0.07 mW to each SRAM's workload power, sized when
the workload gave each SRAM 1.43 mW (run ``s4``). Since release 1.3 the SRAM
clock pins sit behind their banks' gates, and run ``p1`` (the tile's
``power`` and ``ir`` checks with 0.30 mW added) gives, from the SRAM's
Liberty view:

.. list-table::
   :header-rows: 1

   * - SRAM power at the workload, TT
     - Least (bank 15)
     - Most (bank 2)
     - Mean
   * - Liberty view alone
     - 1.226 mW
     - 1.244 mW
     - 1.233 mW
   * - With 0.07 mW, as releases 1.3 took the drop
     - 1.296 mW
     - 1.314 mW
     - 1.303 mW
   * - With 0.28 mW, release 1.4
     - 1.506 mW
     - 1.524 mW
     - 1.513 mW

Releases 1.0 to 1.2 took theirs at 1.476 mW an SRAM on average (the tile's
23.623 mW in its SRAMs, run ``s26``). Release 1.4's tile adds 0.28 mW, so
every SRAM carries at least 1.5 mW, and the block takes each tile at its own
run's power, which includes it.

Sign-off
--------

``rs1`` is ``signoff run signoff/l1_tile_repair.toml -j 8 --record`` (19.0 min)
and ``rs2`` the same of ``signoff/l1_cluster_repair.toml`` (37.7 min), on the layouts of
``rt1`` and ``rb3`` with the views that ``make repair-tile`` and ``make
repair-views`` wrote from them.

::

    SIGNOFF PASS l1_tile_repair: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS l1_cluster_repair: 31 passed; not applicable: antenna, rebuilt, record

The release runs (``--release``, each with its own ``--out``) passed as
well: ``rs3`` of the tile with 30 checks, and ``rs4`` of the block with 32,
``record`` 24 of 24 against the rows that ``rs2`` wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, ``rs1``
     - Block, ``rs2``
   * - Setup and hold slack, worst of modes and corners
     - 6.13 ps, 6.17 ps
     - 2.87 ps, 7.50 ps
   * - Power at the workload, outside the SRAMs, leakage
     - 35.920 mW, 11.710 mW, 2.128 mW
     - 292.779 mW, 99.106 mW, 0.196 mW
   * - Static drop, worse rail
     - 0.407%
     - 0.79%
   * - Mutants caught, all and control; lines and branches covered
     - 29 of 30, 19 of 20; 100%, 97.7%
     - 29 of 30, 19 of 20; 99.5%, 98.3%
   * - Changed cells against release 1.3
     - 4 added
     - 124 added, 100 removed, 332 nets rewired

The earlier sign-off trials of this record ran with their own ``--out``:
the first full run of the tile, with the bench's two new runs still apart,
failed ``gatesim`` on the first form of the APB change, as set out above,
and ``design`` then refused fourteen bench runs against sign-off's twelve,
so ``apb_rereset`` follows ``reset_clk`` in one run and ``test_reset`` opens
the run of ``subword``, which it hands over in functional operation after
a reset of both domains with ``test_mode`` falling while they are held.

The project's own checks on the same layouts (``make repair-checks`` and the
other ``repair-*`` targets) all pass: flat timing across both levels (setup
6.5 ps at SS, hold 0.1 ps at FF, as in release 1.3), clock levels (583.5 ps
latest arrival and 64.7 ps skew at SS), scan shift through all 8 chains of
the tile and 70 of the block, the threshold-voltage mix (block 12.6%, tile
11.1%), the three rules (0 violations), the grid drop with fill (1.46%), the
abstract (2,237 reserved tracks open) and the hand-off constraints (16 of 16
within 2 ps, largest 1.86 ps on the block's shift-mode hold at SS, against
0.97 ps in release 1.3). Endpoints within 10 ps of their limit, on the
hand-off views in functional mode:

.. list-table::
   :header-rows: 1

   * - Level, check
     - Release 1.3
     - Release 1.4
   * - Tile, setup at SS
     - 11 (worst 6.12 ps)
     - 11 (worst 6.12 ps)
   * - Tile, hold at FF
     - 44 (worst 6.20 ps)
     - 44 (worst 6.17 ps)
   * - Block, setup at SS
     - 7 (worst 2.87 ps)
     - 7 (worst 2.87 ps)
   * - Block, hold at FF
     - 34 (worst 7.43 ps)
     - 36 (worst 7.50 ps)

Release 1.3's layouts were rebuilt in the working tree first and matched
their recorded DEF digests (tile ``acae001d9c159a91``, block
``99f43f2ef40e17e1``), and the changes of this record started from them.
The final DEFs of release 1.4 have the digests ``c1def579a6737c87`` (tile)
and ``b1a8b85d261c4aa9`` (block), the first 16 hex digits of their
SHA-256. A whole ``make signoff`` from a clean clone of commit ``a1d1b98``
(run ``s32``, ``runs/clean_signoff.rst``) rebuilt both to these digests and
passed both levels and every own check with the figures above.
