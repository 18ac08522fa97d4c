Top placement timing
====================

Runs ``c1`` to ``c3`` in the run list. Timing is at the slow corner (SS)
with the functional constraints, ideal clocks and placement parasitics, on
the views of the tile from ``t10``.

What failed
-----------

Placed on the views of ``t10``, the top missed by 132.5 ps (``c1``). The
worst path ran from the top's reset register through the response
arbitration of the cluster crossbar into a destination arbiter:

.. code-block:: text

   Startpoint: u_rst_local.rst_q$_DFF_P_
   Endpoint: u_xbar.g_destination[0].u_arbiter.favoured_q[3]$_DFFE_PP_
     1   22.4  260.4  151.5  865.3 v _16673_/Y (AO32x1_ASAP7_75t_R)
     1   24.3  348.9  257.6 1122.9 ^ _16674_/Y (INVx1_ASAP7_75t_L)
   -132.5   slack (VIOLATED)

The host response outputs missed by 63.9 ps in the same way. As before, the
placer had spread the crossbar out of the spine: of its 2,416 registers, 955
sat in the spine, 823 in the gaps between tiles and 638 in the north and
south channels.

Diagnosis
---------

The spread itself was not what cost the time. We fenced the crossbar, and
then every cell but the core ports' buffers, into a region over the spine
and the west channel (21% full). Every fenced run was worse than ``c1``:

.. list-table::
   :header-rows: 1

   * - Variant of ``c2``
     - WNS (ps)
     - TNS (ps)
   * - region, the placer's own buffers joined before legalization
     - -225.0
     - -17,365
   * - region, repair only after global placement
     - -297.1
     - -8,232
   * - the same, with an incremental placement after the repair
     - -600.5
     - -20,622
   * - no region, placement blockages over the gaps and the channels
     - -538.3
     - -7,304

The buffers that repair put along wires over the tiles had to be legalized
into the region, up to 223 um from where repair wanted them, and the chains
they formed then lost more than the shorter spine wires gained. With the
blockages, the host response register ended up 32 fF away from its pins.
Placement without routability gave exactly ``c1``.

What the failing paths of ``c1`` did show were single-finger cells driving
20 to 25 fF of spine wire with slews up to 400 ps. Repair had priced area
far above period, although the top's cells fill only 13% of the channels.

Fix
---

The top's stages now repair at 20% of area for 1% of period
(``tools/hooks/repair_price.tcl``, which every stage of the top sources).
In ``c3`` the cells grew by 2% (2,334 to 2,377 um2), the response paths met
with room, and only two small groups still missed:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - ``c1`` (ps)
     - ``c3`` (ps)
   * - response arbiters (``favoured_q``)
     - -132.5
     - 68.8
   * - host response register
     - 3.2
     - 38.3
   * - response buffers
     - 37.6
     - 56.7
   * - responses into the tiles (``init_rsp_*``)
     - 36.7
     - 43.9
   * - requests into the tiles (``tgt_req_*``)
     - 34.7
     - -7.5
   * - grants into the tiles (``init_req_ready``)
     - 44.6
     - -17.0
   * - tile ``scan_out`` to the block's ``scan_out``
     - met
     - -74.7
   * - all, WNS and TNS
     - -132.5 and -335
     - -74.7 and -119

The crossbar is still spread as before. A harder effort setting gave the
same result (-76.0 ps), and a target density of 0.9 on top of the new price
was worse (-166.4 ps). The log lines are kept with the tools
(``tools/logs/top_runs.txt``).

What is still open
------------------

The ``scan_out`` ports of the tiles in the east reach the west edge through
450 um of wire inside the 470 ps that the functional constraints give the
scan ports. The tile 3 and tile 7 request and grant loops run from the
tile to its target arbiter and back. Both are left to the clock tree and
routing stages, which time them with real clock arrivals and wires.
