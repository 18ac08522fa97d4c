Clock tree, routing and hand-off of the top
==========================================

This page follows ``l1_cluster`` from its placement to the GDS. The
floorplan page covers the outline, the tiles, the pins and the supply. The
top is built on the finished tile's views (LEF, and Liberty at SS and FF)
and its GDS. Times are at SS with the functional constraints unless a corner
is named. The figures are those of run ``c16`` on tile ``t14`` where a
table names no other run.

Placement
---------

Placement follows the tile's, with two differences. Every port gets a
buffer in the channel beside it before repair, so that the 7,168 core ports
each see one known cell. Repair also runs at a higher price of period
against area than the tile's (20% of area for 1% of period), because the
top's cells fill only a seventh of its channels and the long spine wires
need strong drivers. Why the crossbar is not fenced into the spine is
explained in ``runs/top_placement.rst``.

Clock tree
----------

``clk`` enters on the west edge. The tree runs along the spine on M6 and M7
(the trunk rule) to the eight tile clock pins, which all lie on the spine,
and to the top's 2,560 registers. The tree builder reads the tile's
insertion delay from its timing view and balances each tile pin against the
top's registers with it. So the top's registers sit about 255 ps behind the
tile pins, with 10 to 15 buffers in their branch.

The builder's estimate of that deep branch differs from extraction by 12
to 33 ps more than its estimate of the tile pins does. Since the core ports
are balanced to a few ps in either direction, such an error costs thousands
of hold buffers (run ``c5``). The stage therefore brings each tile pin, with
delay buffers in front of it, to

    mean register arrival - tile tree

where the tile tree is read from the tile's slow view, midway between its
earliest and latest clock tree path (229 ps for ``t11``, against a mean of
231.5 ps over the tile's registers). It stops if the tile pins then spread
over more than 55 ps at either corner. Setup is repaired at SS and FF
together. Hold repair is left to the change round, where the wires are
extracted.

.. list-table:: Clock arrival (ps) from the block's clock pin, run ``c16``
   :header-rows: 1

   * - Stage and corner
     - Top registers
     - Tile pins
     - Tile pin spread
   * - tree estimate, SS
     - 498.8 to 529.7, mean 515.8
     - 262.0 to 267.4
     - 5.4
   * - extracted after the change round, SS
     - 501.2 to 542.2, mean 522.1
     - 253.4 to 263.4
     - 10.0
   * - extracted after the change round, FF
     - 344.1 to 380.5, mean 361.9
     - 180.3 to 188.8
     - 8.5

Up to ``c15`` the tile pins were aimed 20 ps behind that balance. The tile's
latest registers, in its remote response buffer, sit about 70 ps behind its
mean, and when the tree of ``c15`` came out 40 ps deeper than that of ``c14``
the block's latest register reached 595.7 ps. Without the offset ``c16``
reads 578.1 ps.

The host port's budget counts from the block's mean clock arrival, which the
tiles' registers set, but the tree clocks the host port's registers beside
the root, some 40 to 60 ps earlier. The stage therefore also brings the
registers that capture ``host_req_*`` to the tiles' register arrival with
delay buffers on their clock nets (nine on ten nets in ``c14``; in ``c16`` the
top's own tree already brought them there).

Once extracted, the trunk to the two east tiles can come out longer than the
estimate. In ``c13`` their pins ended 36 ps behind the median of the eight,
and the flat check read 606 ps of latency and 103 ps of skew. The change
round therefore takes the delay buffer off every tile pin that ends later
than the median by more than half that buffer's delay (tiles 3 and 7 in
``c14``, none in ``c16``). The flat check of ``make clock-levels``
(``scripts/clock_levels.tcl``), run on the final netlists and extracted
parasitics of both levels, times the whole hierarchy:

.. list-table:: Clock across the levels, every register and SRAM clock pin
   :header-rows: 1

   * - Corner
     - ``c16``, router's parasitics: latest arrival and skew (ps)
     - ``c17`` (run ``s22``), sign-off's parasitics (ps)
   * - SS
     - 578.1 and 62.4
     - 583.1 and 64.3 (limits 590 and 100)
   * - FF
     - 405.4 and 51.1
     - 411.0 and 52.8

The latest arrival is that of a response buffer register of the cluster
crossbar, 7 ps inside the limit with the heavier parasitics of OpenROAD's
extractor, which the hand-off and the flat checks now use. A deeper top tree must give up delay
buffers in front of the tile pins.

Routing
-------

Signals route on M2 to M7 and clock trunks on M6 and M7. The floorplan's M7
track grid leaves out every fourth track, so neither router uses the
reserved tracks. The stage runs, in this order: global route, design repair
(with ``scan_en`` free of its case analysis, so that its tree keeps the
slew limit) and setup repair on the global routes, an incremental route,
the antenna check, fill and detailed route. ``test_mode`` is freed from its
case analysis for the design repair as well, since the reset bypass cells
hang on it.

The channel straps stand a pair every 5.376 um. At 1.536 um they took a
quarter of the spine's M5 tracks, and the incremental route after the repair
on global routes overflowed in the middle of the spine (run ``c11``).

Two settings of the router keep to what the block's limits ask. Repair
puts no buffers against crosstalk on wires over the tiles, which in the
first routed top came to 10,101 buffers and an overflowing global route.
The stage asks for no hold repair, because the global routes put the top's
registers 40 to 55 ps later than extraction does. The setup repair still
mends the hold misses that it meets on its way, 1,110 of them in ``c8``.

The spine is close to what the detailed router can fill. It closed after
64 rounds in ``c8`` (994 s on four threads), while ``c6``, on the
placement of ``c5``, stalled at 13,575 violations. A routing failure in this stage
therefore calls first for more room in the spine's middle (x = 160 to
360 um), not for more rounds.

Change round
------------

``flow/l1_cluster/eco.tcl`` runs the steps that the tile's change round
shares (``flow/common/eco.tcl``): extraction at both corners, repair of
design rules, setup with a margin of 10 ps, hold with a margin of 5 ps and
setup again, legalization of the new and resized cells only, an incremental
global route, fill and a detailed route of what changed. It stops on any
routing violation or antenna fault. Sign-off read the worst path of ``c9``
7 ps below the flow, hence the setup margin.

Before it repairs, the round takes out every hold buffer of the earlier
stages, which were sized on estimated clocks and wires, and the delay buffers
of late tile pins. In ``c12`` four such hold buffers (149 ps at SS) sat on a
host input path that then missed setup by 1.1 ps with 60 ps of hold slack
left at FF. Every port keeps its buffer through all repairs.

Host and core inputs are repaired for hold as if they arrived 10 ps early.
Their budgets count from the mean clock arrival of the top's own registers,
since the top's constraints see each tile as one cell, but the chip counts
them from the mean over every register of the block, the tiles' included,
which lies about 8 ps earlier at FF. Without the offset the flat check of
both levels missed hold at FF by 0.33 ps on ``host_req_wdata[0]`` (run
record ``clean_signoff.rst``). The offset cost 72 cells.

.. list-table:: Run ``c16``
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - placement
     - -65.4
     - -737
     -
   * - global route, after repair
     - -94.3
     - -5,992
     - -29.1
   * - routed, extracted
     - 15.4
     -
     - -19.1
   * - change round, extracted
     - 15.4
     -
     - 9.0

The change round took out 64 hold buffers of the earlier stages, added 3,785
hold buffers, mostly at the core ports, and sized 196 cells; its detailed
route ended clean. No tile pin came out late.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - File under ``build/l1_cluster``
     - Contents
   * - ``final.def``, ``final.gds``
     - the finished top; the GDS holds the cells' layouts and each tile's
       own GDS (``build/l1_tile/final.gds``)
   * - ``eco.v``
     - netlist of the finished top
   * - ``eco.spef``
     - its extracted parasitics
   * - ``rules_report.txt``
     - the manufacturability rule check

``scripts/stream_gds.py`` reads the tile's GDS after the kit's cell
libraries. The tile's GDS carries the kit's cells again, so a later file
replaces a cell of the same name instead of adding its shapes a second time.

Rule check
----------

``make check-rules-top`` runs ``scripts/check_rules.py`` on ``final.def``.
All three rules pass in ``c8``: the clock trunks keep to M6 and M7 but for
pin access pieces under 1 um, every padded cell has its free sites, and
no M7 shape of the top touches a reserved track.
