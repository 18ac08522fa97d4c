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
