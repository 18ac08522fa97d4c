Closing the top after the grid change
=====================================

With the supply pins at the landing rows (``top_supply_pins.rst``), four top
runs took the block from a failed global route to a clean layout sign-off.

``c11``: global route overflow
------------------------------

``c11`` was the first top on ``t14``, with the host port's registers brought
to the tiles' register arrival and a 10 ps setup margin in the change round.
The global route of the placed top converged, but after the repair on its
wires the incremental route stopped:

.. code-block:: text

   [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill,
   up to 141% near (290.7, 142.5) um.
   [ERROR GRT-0232] Routing congestion too high.

The crowded gcells were M5 verticals in the middle of the spine, where the
crossbar's wires cross between the tile rows. The channel straps, a VDD and
VSS pair every 1.536 um, took a quarter of the M5 tracks there, and every
crossing with the denser M8 straps ringed them with M6 and M7 pads. ``c12``
keeps one pair in the middle of every gap between tiles and one every 5.376
um (the tile pitch is 26 of them). The grid drop run before routing went from
0.92% and 1.02% to 1.24% and 1.69% (limit 2.5%), and the global route closed.

``c12``: one host input and two ports without a buffer
-------------------------------------------------------

The layout sign-off of ``c12`` (``s11``) found one setup miss and one
electrical fault:

.. code-block:: text

   fail setup/func/SS: -0.001149 ns (at least 0), host_req_addr[8] to
        u_host_port.u_request.head_q[6]$_DFFE_PP_/D
   fail port_buffers: 2 ports meet logic with no buffer or pad between:
        host_req_valid, host_req_wdata[23]

The host path carried four hold buffers (149 ps at SS) placed by earlier
stages on estimated clocks, and had 60 ps of hold slack left at FF once
extracted. The change round had taken the two port buffers out as buffers
that did not pay. ``c13`` keeps every port buffer, and its change round
first takes out all hold buffers of the earlier stages (119) and repairs hold
on extracted wires.

``c13``: late tile clock pins
-----------------------------

``c13`` met timing in the flow (+9.6 ps setup, +6.0 ps hold), but the flat
clock check read 606.1 ps of latency (limit 590) and 102.8 ps of skew (limit
100). Tiles 3 and 7, at the east end of the spine, had their clock pins
36 ps behind the median of the eight once extracted:

.. code-block:: text

   tile pin g_tile[3].u_tile/clk at 292.5 ps, median 256.0 ps:
        tile_clock_delay19727 comes out (23.9 ps)

The trunk to them came out longer on routed wires than the tree stage had
estimated. ``c14``'s change round takes a delay buffer off every tile pin
that ends later than the median by more than half that buffer's delay.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup / hold after the change round (ps)
     - Sign-off setup (ps)
     - Flat clock latency / skew at SS (ps)
     - Flat timing setup / hold (ps)
   * - ``c9``
     - -8.4 / 6.8
     - -15.4 (``s5``)
     - 538.0 / 67.4
     - -8.9 / 7.2
   * - ``c12``
     - 0.2 / 4.6
     - -1.1 (``s11``)
     - not run
     - -2.6 / 4.6
   * - ``c13``
     - 9.6 / 6.0
     - passes (``s12``, stopped before DRC)
     - 606.1 / 102.8
     - -51.7 / 2.7
   * - ``c14``
     - 8.5 / 5.5
     - passes (``s13``)
     - 584.3 / 82.4
     - -2.5 / -1.3
   * - ``c16``
     - 15.4 / 9.0
     - see ``runs.rst``
     - 578.1 / 62.4
     - 16.2 / 0.6

Flat timing still misses. At SS the worst path is a core port of tile 3,
whose port registers now sit 60 ps before the block's mean arrival and whose
top-level path carries four hold buffers (112 ps). At FF a core port of
tile 2 misses hold by 1.3 ps, the 4 to 6 ps by which hold inside a tile reads
worse flat than through the tile's timing view.

``c15`` and ``c16``: the tile pins' offset
------------------------------------------

``c15`` rebuilt the top on the RTL whose APB block waits for the pclk side's
echo. Its tree came out a level deeper than ``c14``'s (484 buffers, 16
levels, against 419 and 15), which put the top's registers 40 ps later, and
the tile pins followed them 20 ps behind balance. The flat clock check read
595.7 ps of latency (limit 590) at the tiles' remote response buffers, which
sit about 70 ps behind the tile's mean. ``c16`` aims the tile pins at the
balance itself. It reads 578.1 ps and 62.4 ps of skew, and flat timing passes
with +16.2 ps of setup at SS and +0.6 ps of hold at FF, since the core ports
of tiles 3 and 7 no longer capture 60 ps before the block's mean.

