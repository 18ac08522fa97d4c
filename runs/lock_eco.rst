Release 1.1: the LOCK register as a change on the routed block
==============================================================

Release 1.1 adds the ``LOCK`` register (interface page, Register lock) to the
APB block of the top. The change was made as a late functional change on the
routed block of release 1.0, which ``make tile top`` still builds unchanged
from the same checkout. The RTL and testbench changes are the patches in
``eco/``, which ``make eco-src`` applies to a copy under ``build/eco/src``.

Run ``e1`` is the change stage ``flow/l1_cluster/lock.tcl`` on
``build/l1_cluster/eco.odb``, judged by the sign-off configuration
``signoff/l1_cluster_eco.toml`` and by the project's own checks on the
changed block.

How the change is made
----------------------

1. The patched top is synthesised as the top of release 1.0 is
   (``build/eco/l1_cluster/synth.v``).
2. ``scripts/eco_cones.py`` compares the two syntheses. Every data input of
   a register, clock gate or macro is a sink; its cone is the logic behind it
   down to ports and named cells. Inside the APB block 26 sinks differ, and
   the patched cones hold 100 gates and the two new registers,
   ``u_apb_regs.locked_q`` and ``u_apb_regs.hold_lock_q``.
3. The change stage creates those cells in the routed database, moves the
   26 sinks onto the new cones and removes every gate that then drives
   nothing. Each leaf of a cone is taken from the copy of its net, through
   the buffers and inverters that repair built, whose driver is nearest to
   the APB block; where that copy is inverted, a new inverter restores the
   polarity (13 of them).
4. The new registers are the scan flip-flops of the synthesised ones, on the
   clock and scan-enable nets of their neighbours in the chains. Each is
   stitched in right after that neighbour: ``locked_q`` after
   ``mapping_en_q`` in chain 64 (``clk``, now 514 stages) and
   ``hold_lock_q`` after ``hold_mapping_q`` in chain 69 (``pclk``, now 25).
5. New cells start at the centre of the APB cells that they connect to and
   are legalised with every other cell locked. The wires of every net whose
   pins changed are taken out, and global and detailed routing put them
   back. Fill, supplies, extraction, GDS and the block's views follow.

What the change is
------------------

From sign-off's ``frozen`` check of run ``e1`` against the routed block of
release 1.0 (``build/l1_cluster/final.def``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``e1``
     - Goal
   * - Cells added
     - 115 (100 gates, 2 registers, 13 inverters)
     - at most 120
   * - Cells removed
     - 70
     - at most 81
   * - Cells resized
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
   * - Nets routed again
     - 292
     - at most 320

Ports, pins, pin order, outline, placement and clock tree are kept. The
exceptions are the two new registers in the clock tree and the 70 removed
gates, each named in ``signoff/l1_cluster_eco.toml``.

.. image:: ../doc/l1_cluster_eco_area.png
   :alt: The APB corner of the changed block: the new cells in red among the APB registers in cyan

Sign-off
--------

The whole sign-off run of the changed block ended
``SIGNOFF PASS l1_cluster_eco: 31 passed; not applicable: antenna, rebuilt,
record``. Among its checks: the bench, 16 of 16 items with every run passing
on the patched RTL; coverage 99.5% of lines and 97.6% of branches; mutants
29 of 30 (18 of 20 in control logic, survivors in ``runs/mutants.rst``); the
two planted faults of ``LOCK`` each failing the run ``mapping,lock``;
``equiv`` against the patched synthesis and ``rtl`` against the patched RTL;
DRC with 258 rules; static drop 0.81% on VSS and 0.63% on VDD; power
304.2 mW at TT. Its figures are recorded in ``runs/signoff.csv`` under
``l1_cluster_eco``.

Slack before and after
----------------------

Worst slack of each mode and corner from the sign-off runs, in ps: release
1.0 from run ``s24``, the changed block from run ``e1``. The endpoint is
that of the changed block.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - 1.0
     - 1.1
     - Worst path of 1.1
   * - func, SS, setup
     - 7.2
     - 7.2
     - ``g_tile[1]`` to ``g_tile[7]``, unchanged
   * - func, SS, hold
     - 33.6
     - 33.6
     - ``g_tile[6]`` to a crossbar buffer, unchanged
   * - func, TT, hold
     - 17.9
     - 18.5
     - ``apb_pwdata[0]`` to ``u_apb_regs.hold_wdata_q[0]``, through the new cone
   * - func, FF, setup
     - 260.9
     - 261.3
     - ``host_req_addr[12]`` to the host port
   * - func, FF, hold
     - 7.5
     - 7.5
     - inside a crossbar buffer, unchanged
   * - shift, SS, setup
     - 732.0
     - 615.2
     - ``u_apb_regs.hold_write_q`` to ``u_apb_regs.region_size_q[1]``, through the new cone
   * - shift, SS, hold
     - 28.8
     - 28.2
     - ``rst_n`` to the reset synchroniser
   * - shift, FF, setup
     - 871.1
     - 818.6
     - as at SS
   * - shift, FF, hold
     - 7.5
     - 7.5
     - inside a crossbar buffer, unchanged

The project's own checks on the changed block (``make eco-checks`` and the
targets beside it) gave: flat setup +8.0 ps and hold +6.1 ps with the tile,
as in release 1.0; latest clock arrival 583.2 ps and skew 64.4 ps at SS,
411.0 ps and 52.8 ps at FF, with one ``clk`` sink more (31,283); every chain
of both levels shifts at its listed length; none of the three rules broken;
2,237 reserved M7 tracks open in the abstract, which is the same file as
that of release 1.0; the hand-off SDC of both modes at SS and FF within
2 ps of sign-off in all 8 figures (largest 1.48 ps). Equivalence of the changed
block with the patched RTL passed in sign-off (``equiv`` and ``rtl``) and in
the project's own proof (``make eco-equiv``), which fails as it must on the
block of release 1.0 against the patched RTL.

The grid drop of the changed block is 1.85% (limit 2.5%). It is taken on
the routed database, where the fill and decap cells count with the flat
activity of the analysis (104,191 supply pins), so it is higher than the
1.13% of release 1.0 before routing. The same analysis on the routed block
of release 1.0 also gives 1.85% (104,131 pins).

What failed on the way
----------------------

Whole-design comparison
  The first comparison took every sink of the block and found 1,294 changed
  cones with 5,904 gates, most of them in the crossbar and the tiles'
  interfaces. Synthesis maps unchanged logic afresh after any change, so
  equal functions come out as different gates. The comparison now keeps to
  the APB block; that the rest is unchanged is proved by sign-off's
  ``equiv`` against the new synthesis.

Nets taken by name
  A first patch took 59 gates and reused 35 nets of the routed block that
  the old synthesis named the same as nets of equal logic. Sign-off's
  ``equiv`` then found 7 registers whose next state differed. Repair in the
  routed block had turned some of those nets around behind inverter pairs
  under their old names (``_09681_`` carried the inverse of the old
  synthesis's net). The cones are now copied whole, down to registers, ports
  and named cells, which are found by instance and pin, not by net name.

Placement at the centre of all neighbours
  In the first patch, new cells placed at the centre of every cell they
  connect to landed up to 210 um from the APB block, pulled by the reset and
  configuration nets that cross the block. Setup then missed by 418 ps on
  the 1 ns path from ``hold_write_q`` (``pclk``) to ``region_size_q[0]``
  (``clk``). With the cells started near the APB block and the cones copied
  whole, four pins still broke the slew limit, on the ``clk`` side's reset
  taken straight from its synchroniser 330 um away, and setup missed by
  11 ps. Each leaf now comes from its nearest copy, through an inverter where
  that copy is inverted, which left no violation and no repair to do.

Start of the frozen check
  Sign-off's ``frozen`` check could not read the start database
  (``incompatible database schema revision 0.139 > 0.129``), since the
  router writes a newer format than the one sign-off reads. The start is now
  the routed block's DEF.

Not checked here
  The change was run on the routed block built in this checkout; the clean
  checkout run of release 1.1 repeats it from the sources.
