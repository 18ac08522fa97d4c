Tile supply pins where the top's vias land
==========================================

Run ``s7`` read 7.69% of static drop on VDD and 5.54% on VSS at the top,
against 2.5%. The voltage file put the worst node at the centre of each tile,
and the current file showed why:

.. code-block:: text

   M5,79.1840,211.5610,M5,79.1840,221.9400,1.073e-03
   M5,79.1840,221.9400,M5,79.1840,230.7210,1.077e-03

The tile's supply pins were its whole M5 straps, 0.12 um wide and 134 um
tall. The analysis at the top puts the current of each pin shape into its
middle, so about 2.2 mA per strap entered at y = 221.94 um and ran 10 um of
0.12 um M5 (about 40 ohm) to the nearest M8 strap in each direction. The
mesh itself dropped 4 mV at the channels' cells beside the tiles.

The plan asks for the tile's supply pins to be exactly where the top's vias
land, so that the two levels' drops add. Run ``t13`` makes the pins only the
pieces of strap under the top's M8 straps: rows of VDD and VSS pins
alternate every 4.11 um from a VDD row on the tile's centre line, which
reads the same from a mirrored tile. The top of ``c10`` lays its M8 straps
on those rows (pitch 8.22 um, taken from the tile's LEF), since the two
tile rows stand 18 pitches apart, and checks that every tile pin lies under
an M8 strap of its net. Its M5 to M8 stacks keep the eight-cut arrays that
``top_grid_drc.rst`` found legal. With a pin under every stack, each stack
carries about 0.12 mA, so the fewer cuts cost little.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``s6`` / ``s7`` (``t12``, ``c9``)
     - ``s8`` / ``s9`` (``t13``, ``c10``)
   * - Tile drop, VDD / VSS (limit 0.5%)
     - 0.32% (worst net)
     - 0.31% / 0.44%
   * - Top drop, VDD / VSS (limit 2.5%)
     - 7.69% / 5.54%
     - 0.29% / 0.20%, top's own 5.2 mW only (see below)
   * - Top DRC markers in judged rules
     - 35,501 (M6.W.2, M6.W.3, V6.S.1-2-3, V7.M7.EN.1)
     - 0 (348 of 1,740 windows)
   * - Top grid drop before routing (``make top-grid-drop``)
     - not run
     - 0.92% / 1.02%

Run ``s9`` took the tile's power from the tile's own whole run of the same
GDS, and ``s8`` had written its report elsewhere, so ``s9`` loaded the top with
its own 5.2 mW alone and its drop does not measure this change. The first top
run with every tile at its own run's power is ``s16`` (``make signoff`` from a
clean checkout, on ``c14`` with the channel straps of ``top_closure.rst``):
0.68% on VDD and 1.05% on VSS at 311 mW.

The tile's own drop rose on VSS, whose outer pin rows stand 5.3 um inside
the strap ends, against 1.1 um for VDD. The grid run before routing reads
more than sign-off because it gives the top's cells a flat activity of 0.2;
both use the same bump points and resistances.

Run ``s8`` also failed on one pin at 322 ps of slew behind a NAND2 that
``test_mode`` drives, and ``s7`` on seven behind the reset bypass's inverter
of ``test_mode``: the repair rounds left both nets alone because case
analysis holds ``test_mode``. They now lift it as they did ``scan_en``. The
tile's setup slack fell to 1.1 ps in ``s8``, so its change round now keeps a
5 ps margin. Neither fix was signed off in these runs.
