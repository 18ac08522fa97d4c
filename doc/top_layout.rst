Clock tree, routing and hand-off of the top
==========================================

This page follows ``l1_cluster`` from its placement to the GDS. The
floorplan page covers the outline, the tiles, the pins and the supply. The
top is built on the finished tile's views (LEF, and Liberty at SS and FF)
and its GDS. Times are at SS with the functional constraints unless a corner
is named, and the figures are those of run ``c8`` on tile ``t11``.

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

    mean register arrival - tile tree + 20 ps

where the tile tree is read from the tile's slow view, midway between its
earliest and latest clock tree path (229 ps for ``t11``, against a mean of
231.5 ps over the tile's registers). It stops if the tile pins then spread
over more than 55 ps at either corner. Setup is repaired at SS and FF
together. Hold repair is left to the change round, where the wires are
extracted.

.. list-table:: Clock arrival (ps) from the block's clock pin
   :header-rows: 1

   * - Stage and corner
     - Top registers
     - Tile pins
     - Tile pin spread
   * - tree estimate, SS
     - 471.5 to 503.5, mean 486.6
     - 269.2 to 285.7
     - 16.5
   * - extracted after the change round, SS
     - 491.2 to 539.7, mean 522.6
     - 271.6 to 283.8
     - 12.2
   * - extracted after the change round, FF
     - 344.3 to 392.1, mean 375.0
     - 199.3 to 207.9
     - 8.6

Extraction put the top's registers 36 ps later than the estimate in ``c8``
and 12 ps later in ``c7`` on the same placement, so the balance holds to
about 15 ps. Here the tiles' registers end about 14 ps ahead of the top's,
which the hold repair of the change round takes up. The flat check of
``make clock-levels`` (``scripts/clock_levels.tcl``), run on the final
netlists and extracted parasitics of both levels, times the whole
hierarchy:

.. list-table:: Clock across the levels, every register and SRAM clock pin
   :header-rows: 1

   * - Corner
     - Latest arrival (ps)
     - Skew (ps)
   * - SS
     - 578.8 (limit 590)
     - 50.0 (limit 100)
   * - FF
     - 419.8
     - 49.5

The latest arrival is that of the top's registers, 11 ps inside the limit.
A later top branch would need the tile pins earlier, which the offset
cannot give, so a tree that grows must take buffers out of that branch.

Routing
-------

Signals route on M2 to M7 and clock trunks on M6 and M7. The floorplan's M7
track grid leaves out every fourth track, so neither router uses the
reserved tracks. The stage runs, in this order: global route, design repair
(with ``scan_en`` free of its case analysis, so that its tree keeps the
slew limit) and setup repair on the global routes, an incremental route,
the antenna check, fill and detailed route.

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
design rules, setup, hold with a margin of 5 ps and setup again,
legalization of the new and resized cells only, an incremental global
route, fill and a detailed route of what changed. It stops on any routing
violation or antenna fault.

.. list-table:: Run ``c8``
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - placement
     - -290.0
     - -607
     -
     - 23,868
   * - clock tree
     - -50.8
     - -156
     - -12.6
     - 23,507
   * - global route, after repair
     - -63.0
     - -2,515
     - -2.7
     -
   * - routed, extracted
     - -24.6
     - -48
     - -7.4
     - 24,971
   * - change round, extracted
     - -16.4
     - -22
     - 8.8
     - 28,221

The change round added 3,249 hold buffers and sized 103 cells; its detailed
route took 69 s and ended clean. Cells exclude taps and fill, as sign-off
counts them; the ceiling is 30,000. The global route ended without overflow
and both detailed routes without violations.

What still misses is the ``scan_out`` of tiles 3 and 7 into the block's
``scan_out`` ports on the west edge (four endpoints, -16.4 ps at worst),
which cross
some 450 um inside the 470 ps that the functional constraints give the scan
ports. The placement's worst path, the host response registers to their
outputs, is recovered by the repair of the tree stage.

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
