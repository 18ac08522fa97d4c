Clock tree, routing and hand-off of the tile
===========================================

This page follows the tile from its placement to the GDS and the views that
the top reads. The floorplan page covers everything up to placement. All
times are at the slow corner (SS) unless a corner is named, with the
functional constraints.

Clock tree
----------

The tree is built from SLVT buffers, ``BUFx12`` and ``BUFx16f`` with a
``BUFx24`` at the root, under a skew limit of 40 ps. Clock wires are
estimated as M5, where the trunks run; the platform's default figure has
about three times the resistance of M5. LVT buffers gave a tree about 30 ps
longer, and LVT ``BUFx12`` alone one about 60 ps longer.

Each SRAM clock pin sits behind its own bank clock gate, so the tree builder
takes it as a gated branch and balances it against the registers. It does
not put the SRAMs on a macro tree of their own, which is what the usual
disconnect-and-reconnect step guards against. The stage checks the result
and stops if an SRAM clock arrives more than half the skew limit outside the
registers' spread.

.. list-table:: Clock arrival from the tile's clock pin (ps, after the change round, extracted)
   :header-rows: 1

   * - Corner
     - Sinks
     - Earliest
     - Mean
     - Latest
   * - SS
     - 3,574 registers
     - 222
     - 232
     - 251
   * - SS
     - 16 SRAMs
     - 233
     - 237
     - 243
   * - FF
     - 3,574 registers
     - 146
     - 154
     - 173

The tile's part is thus about 232 ps (255 ps in ``t10``). The block allows
590 ps from its clock pin to every register and SRAM, so the top has
590 - 251 = 339 ps at SS to bring ``clk`` from the west pin to the farthest
tile's clock pin. Skew across the hierarchy may be 100 ps, of which the tile
takes 29 ps (registers and SRAMs together), so the top must deliver the
eight tile clock pins within about 55 ps of each other and place its own
registers' mean within that window. The top reads the tile's part from the
timing view, not from this table.

After the tree the constraints are read again with ``::clock_tree_built``
set, so that every port budget counts from the new mean register arrival.
Every later stage reads them again once its parasitics are in, because the
register nearest the mean moves with the wires.
Setup and hold are then repaired at SS and FF together, hold with a margin
of 5 ps because flat timing at the top reads hold inside the tile a few ps
worse. Hold repair can size cells on setup paths, so every repair stage ends
with a second setup pass.

Routing
-------

Signals route on M2 to M5 and clock trunks on M4 and M5. The clock layer
range of the router holds only the nets that reach no register, and in the
first routed tile 13 trunk nets still ran on M2 and M3 for up to 5 um
(99 um in all). The routing and change stages therefore also hold every net
above the last buffer level to M4 and M5 with the router's own per-net
setting, which the make include under ``tools/`` names. The SRAMs block M1
to M4, so horizontal wires have only the three bands. The global router is
therefore offered every track (no capacity taken off any layer); with 0.2 to
0.5 taken off it could not route at all. The run records in
``runs/tile_congestion.rst`` show how the floorplan got there.

The stage runs, in this order: global route; repair on the global routes
(design rules, setup, hold, setup) with an incremental route; an antenna
check; fill; detailed route with four threads. Fill goes in before the
detailed route because the decap cells carry M1 shapes that a route laid
first could run into. The kit's technology LEF states no antenna rules, so
the check finds nothing, and the stage stops if it ever does, because the
kit has no diode cell to repair with.

Change round
------------

``flow/l1_tile/eco.tcl`` takes the routed database and extracts it at both
corners. Where setup misses, hold misses its 5 ps margin or a slew, load or
fanout limit is broken, it removes the fill and repairs design rules, setup,
hold and setup again on the extracted wires. Every cell that the repairs
left alone is locked while the new and resized cells are legalized, so the
routes of the rest stay. An incremental global route, fill and a detailed
route of the changed nets follow. The stage stops if the router leaves a
violation or the antenna check finds a fault. ``flow/common/eco.tcl`` holds
these steps, which the top's change round shares.

On the routed tile of ``t10`` the round sized 355 cells, added 647 hold
buffers and one buffer for slew, and the detailed route of the changed nets
ended clean after 3 s. On ``t11`` it sized 92 cells and added 252 hold
buffers:

.. list-table::
   :header-rows: 1

   * - Tile
     - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew, load and fanout violators
   * - ``t10``
     - routed
     - -27.1
     - 3.5
     - 10
   * - ``t10``
     - after the change round
     - -27.8
     - 8.0
     - 0
   * - ``t11``
     - routed
     - -7.2
     - 6.6
     - 0
   * - ``t11``
     - after the change round
     - -8.4
     - 8.8
     - 0

On both tiles setup ends about 1 ps worse than routed. What misses in ``t11`` is ``tgt_req_valid`` into the enable of the ``tgt``
data clock gate and two bits of the skid buffer, by 8.4 ps at most. The
final DEF and GDS come from this round.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - File under ``build/l1_tile``
     - Contents
   * - ``final.def``, ``final.gds``
     - the finished tile; the GDS has the cells' layouts, the SRAMs as empty
       cells and the pin shapes copied to the drawn datatype
   * - ``l1_tile.lef``
     - abstract with every used layer blocked over the die
   * - ``l1_tile_slow.lib``, ``l1_tile_typical.lib``, ``l1_tile_fast.lib``
     - timing views, each written in a run of its own from the extracted
       tile and constraints without input drivers
   * - ``l1_tile.v``
     - netlist of the finished tile
   * - ``l1_tile_slow.spef``
     - the router's own extraction, from which the timing views are written;
       the hand-off parasitics in ``build/views/l1_tile`` come from
       OpenROAD's extractor instead, as sign-off's do (integration notes)
   * - ``rules_report.txt``
     - the manufacturability rule check

The GDS is written by ``scripts/stream_gds.py`` in KLayout with the
platform's technology and layer map. It names the LEFs by full path, since
the technology file counts them from the DEF's folder, and it copies the
tile's pin shapes from the pin datatype (251) to the drawn one (0). The DRC
deck reads only the drawn shapes, and the top's wires end on these pins.

Rule check
----------

``make check-rules-tile`` runs ``scripts/check_rules.py`` on ``final.def``
and writes ``build/l1_tile/rules_report.txt``:

- every clock net above the last buffer level (all its loads are buffers,
  inverters or clock gates) has its wires on M4 and M5, apart from pieces of
  at most 1 um that reach pins;
- every cell with six or more signal pins has a free site on each side, fill
  aside;
- at the top, no shape on M7 touches a reserved track; the tile routes
  nothing above M5.

``make check-rules-bad`` runs it on ``tests/cases/rules_bad``, a small level
with one fault of each kind and a clean net of each kind, and passes only if
the check fails and names each fault.
