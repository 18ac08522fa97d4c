Top clock tree, routing and change round
========================================

Runs ``c4`` to ``c8`` in the run list. Setup is at SS, hold at the worse of
SS and FF, with the functional constraints. Clock arrivals are the midpoint
of early and late arrival from the block's clock pin.

Crosstalk buffers over the tiles
--------------------------------

The first routed top (``c4``) stopped in the incremental global route after
the repair on the global routes. That repair had put 10,101 buffers into
9,578 nets, nearly all of them cures against crosstalk on wires into or over
the tiles, and the incremental route then overflowed on 193 gcell edges,
mostly on M5 at the tiles' spine pins. No limit of the block asks for such
cures. With them off (``tools/hooks/repair_price.tcl``), the same repair
added 170 buffers in ``c5`` and the global route ended without overflow.

The tree against the tiles
--------------------------

The tree builder balances each tile's clock pin against the top's registers
with the tile's own tree counted in, from the tile's timing view. It
therefore delays the top's registers by about 255 ps behind the tile pins,
which takes 10 to 15 buffers. In ``c5`` that balance held by the builder's
estimate but not on the routed wires:

.. list-table:: Clock arrival in ``c5`` at SS (ps)
   :header-rows: 1

   * - Wires
     - Top registers, mean
     - Tile pins
     - Tile pins, spread
   * - tree estimate
     - 467.8
     - 199.7 to 222.8
     - 23.1
   * - global routes
     - 543.9
     - 212.7 to 257.9
     - 45.2
   * - extracted
     - 500.5
     - 198.1 to 230.8
     - 32.7

Extraction put the top's registers 33 ps later than the estimate and the
tile pins only 2 ps later, so the tiles' registers ran about 35 ps ahead of
the top's. The core ports are balanced to a few ps in both directions, so
every such error costs hold buffers. The repairs at the tree and on the
global routes each saw a different error, and ``c5`` ended with about
13,000 hold buffers, 7,103 of them in the change round, mostly at the core
response outputs and the response buffers. At 32,306 cells the top was over
its ceiling of 30,000. The flat check of the hierarchy still passed (SS:
latency 556.3 ps, skew 87.9 ps; FF: 402.0 and 78.2 ps).

From ``c6`` on, the tree stage brings each tile pin to the top's mean
register arrival less the tile's own tree, plus an offset for the part that
extraction adds to the deeper branch, with a few delay buffers in front of
the pin. ``c6`` and ``c7`` took the tile's tree as 255 ps and the offset as
30 ps, from ``c5``. The stage stops
if the tile pins spread over more than 55 ps. Set to 5 ps, the check
stopped the stage at a spread of 8.1 ps, as it should. The tree and
routing stages no longer ask for hold repair; the change round repairs hold
on extracted wires.

Detailed routing of the spine
-----------------------------

In ``c6`` the detailed route stalled at 13,575 violations after twelve
rounds, nearly all on M2 and M4 in the spine between x = 160 and 360 um,
and extraction refused the layout. The placement was that of ``c5``, whose
route had closed after about 25 rounds. The spine is close to what the router can
fill (the global router rates 5% of the die above 100%), so small changes
decide it.

New RTL and the tile of ``t11``
-------------------------------

``c7`` is the whole flow on the RTL with registered ready and valid outputs
(tile ``t11``, 135.648 um wide, so the gaps between tiles are 4.128 um) and
with a buffer on every port. After placement the host response registers
missed their outputs by 290 ps: they sat in the south channel, 37.5 fF from
the west edge. The repairs of the tree stage brought that back
(-37.5 ps), and the detailed route closed.

.. list-table::
   :header-rows: 1

   * - Run
     - Routed WNS / TNS (ps)
     - Routed hold (ps)
     - After the change round (ps)
     - Hold buffers of the change round
     - Cells
   * - ``c5``
     - -52.5 / -510
     - -34.8
     - -15.2 / -108, hold 7.8
     - 7,103
     - 32,306
   * - ``c7``
     - -88.9 / -516
     - -5.7
     - -17.6 / -38, hold 6.1
     - 2,172
     - 27,497

The tiles' registers ended 10 ps ahead of the top's instead of 35 ps, and
the flat clock check found a skew of 54.3 ps at SS where ``c5`` had 87.9 ps
(limit 100), with the latest register at 553.2 ps (limit 590). What still
misses are the ``scan_out`` of tiles 3 and 7 to the west edge (-17.6 ps)
and the tile 3 and tile 7 request and grant loops (-7.8 ps).

The tile of ``t11`` has a shorter tree than that of ``t10``: 231.5 ps over
its registers at SS, not 255 ps. The stage now reads the tree from the
tile's slow view (midway between its earliest and latest clock tree path,
229 ps for ``t11``), and an offset of 20 ps would have balanced ``c7``.

``c8`` is ``c7`` with the tile's tree read from its view and an offset of
20 ps. The tile pins were aimed at 277.9 ps with ten delay buffers:

.. list-table::
   :header-rows: 1

   * - Run
     - Routed WNS / TNS (ps)
     - Routed hold (ps)
     - After the change round (ps)
     - Hold buffers of the change round
     - Cells
   * - ``c7``
     - -88.9 / -516
     - -5.7
     - -17.6 / -38, hold 6.1
     - 2,172
     - 27,497
   * - ``c8``
     - -24.6 / -48
     - -7.4
     - -16.4 / -22, hold 8.8
     - 3,249
     - 28,221

Extraction put the top's registers 36 ps later than the estimate this time
(12 ps in ``c7``, on the same placement), so the tiles' registers ended
14 ps ahead of the top's, and the balance is good to about 15 ps from one
route to the next. The request and grant loops met. Only four ``scan_out``
paths of tiles 3 and 7 still miss, by 16.4 ps at most. The flat clock check
found 578.8 ps of latency (limit 590) and 50.0 ps of skew at SS, and 419.8
and 49.5 ps at FF. The detailed route needed 64 rounds (994 s) and the
global route ended without overflow.

Log lines are kept with the tools (``tools/logs/top_runs.txt``).
