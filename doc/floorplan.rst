Floorplan of the L1 memory subsystem
====================================

The block is two rows of four ``l1_tile`` partitions with the cluster
crossbar on a horizontal spine between them. North-row tiles are placed as
drawn and south-row tiles mirrored about the x axis, so every tile has its
core ports on the block edge and its remote, clock, reset, configuration and
scan pins on the spine. The numbers below are those of the netlists of this
round; the flow derives all of them again from each new netlist.

.. image:: l1_cluster_placed.png

Tile
----

A tile is built from the data flow. From the outer edge inwards it holds the
port band (remappers, port registers, response merge), a row of eight SRAMs,
the centre band (tile crossbar, arbiters, read-modify-write and bank output
registers), a second row of eight SRAMs and the remote band (remote-out
arbiter, ``init`` register and credits, remote response buffer, ``tgt`` skid
buffer). Requests and responses cross the SRAM rows on M5, which the SRAMs
leave free.

.. image:: l1_tile_placed.png

Size
~~~~

The tile is square and sized at 47% starting utilization, counting cells and
SRAMs over the core. Synthesis gives 2,706 um2 of cells and the 16 SRAMs take
5,618 um2, so the core needs 8,324 / 0.47 = 17,710 um2, or 133.1 um a side.
With a core margin of 1.08 um the die is snapped up to whole steps of
0.432 um in x and 2.16 um in y, which keeps rows, M4 and M5 tracks and the
SRAM pins on grid:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 135.648 x 136.080 um
   * - Core
     - 133.488 x 133.920 um (1.08 um margin)
   * - Utilization at the floorplan
     - 46.6%
   * - Utilization after scan and repair
     - 53.4%

SRAM rows
~~~~~~~~~

The SRAMs stand upright (42 um tall) in facing pairs. In each pair the western
SRAM is mirrored, so both put their pins into the channel between them, where
the address and data drivers and later the hold buffers go. Banks 0 to 7
form the outer row and banks 8 to 15 the inner one, west to east.

The rails between two SRAMs reach the supply only through the M5 straps that
fall into that space. We therefore centre every space on a VDD and VSS strap
pair. Otherwise the grid generator adds repair straps of its own in those
spaces, off the landing tracks described below. The pin channel inside a pair
is the wide one, 9.5 um, because about 150 SRAM pins, their drivers and the
hold buffers of the SRAM inputs share it. The pairs stand at a pitch of
30.72 um, an even number of strap pitches, which leaves 4.5 um behind each
pair and centres that space on a strap pair as well.

.. list-table::
   :header-rows: 1

   * - Band or row
     - y (um)
     - Height (um)
   * - Remote band
     - 1.08 to 15.12
     - 14.04
   * - Inner SRAM row (banks 8 to 15)
     - 15.12 to 57.12
     - 42.00
   * - Centre band
     - 57.12 to 79.92
     - 22.80
   * - Outer SRAM row (banks 0 to 7)
     - 79.92 to 121.92
     - 42.00
   * - Port band
     - 121.92 to 135.00
     - 13.08

The SRAMs block M1 to M4, so wires between the west and the east of the tile
run only in the three bands, on M2 and M4. The tile crossbar in the centre
band needs most of them, so the band heights split the free height
25 : 50 : 25 (remote, centre, port), rounded to 2.16 um. With 30 : 40 : 30
and 7.0 um pin channels the router did not close (see the run records). The
SRAM pairs start at x = 8.424 um. Rows are cut 1.08 um around each SRAM,
which is the keep-out for cells. Global placement aims at a density of 0.38,
which spreads the crossbar over the whole centre band.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Order
   * - ``core_*``
     - north (outer)
     - M5
     - cores 0 to 7 west to east, each in ``flow/l1_tile/pin_order.txt``
   * - ``init_*``
     - south (inner)
     - M5
     - western 44% of the edge
   * - ``clk``, ``rst_n``, ``cfg_*``, ``scan_*``, ``test_mode``
     - south (inner)
     - M5
     - middle 12%
   * - ``tgt_*``
     - south (inner)
     - M5
     - eastern 44%

A core has 112 pins, so each core's 16.6 um of edge holds one pin every
three M5 tracks.

Supply
~~~~~~

M1 and M2 rails (0.018 um) follow every row. M5 straps 0.12 um wide run the
full height, VDD and VSS 0.512 um apart, at a pitch of 5.12 um. They cross the
SRAMs' M4 supply pins and connect to them. The top reaches the tile only from
above, through stacked vias from its M8 straps.

The tile's supply pins are the pieces of strap under those M8 straps, each
0.12 by 1.6 um, and nothing else of the straps. Both drop analyses then feed
the tile where the top's vias really land, so the tile's own drop and the
top's add up as planned. With pins along the whole strap, the top's analysis
put each strap's current into the strap's middle, up to 10 um of thin M5 away
from the nearest via, and read 7.7% of drop (run ``s7``).

Pin rows of VDD and VSS alternate every 4.11 um (the top's M8 pitch of
8.22 um per net), starting from a VDD row on the tile's horizontal centre line
at y = 68.04 um. Mirrored about that line the pattern stays the same, so it
serves the north and the south tiles. Rows whose 1.6 um pin would leave the
strap are left out, which gives 17 VDD rows (y = 2.28 to 133.80 um) and 16
VSS rows (y = 6.39 to 129.69 um), 442 and 400 pins. No point of a strap is
further than 5.4 um from a pin of its net.

The top lands stacked vias on these straps. One M7 track in four is reserved
over the block for the chip's own routes (period 0.256 um, reserved tracks
at x = 0.208 um plus multiples of 0.256 um), so the landing pads must keep
clear of them. Every strap centre therefore sits under the kept M7 track
farthest from the reserved ones, at x = 0.080 um plus a multiple of 0.256 um,
which leaves 0.068 um between a 0.12 um pad and a reserved track. The first
VDD strap is at x = 5.968 um, placed so that the strap pairs fall into the
SRAM spaces. This holds at the top because every tile is
placed at a multiple of 0.256 um.

Top
---

The tiles set the outline. Channels are at most 12 um, as the architecture
asks, and tile origins in x are multiples of 0.768 um (the reserved period
and the M5 pitch together), which keeps the tile pins on the top's tracks:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 572.832 x 296.460 um
   * - Tile origins, x
     - 11.520 um plus k x 139.776 um, k = 0 to 3
   * - North row (tiles 0 to 3, as drawn)
     - y = 153.900 um
   * - South row (tiles 4 to 7, mirrored)
     - y = 5.940 um
   * - West channel (APB, host, clocks, resets, scan)
     - 11.52 um
   * - Spine (cluster crossbar)
     - 11.88 um
   * - North and south channels (port buffers)
     - 6.48 and 5.94 um
   * - Gaps between tiles
     - 4.128 um
   * - East channel
     - 6.336 um

Core pins sit on the north edge (cores 0 to 31) and the south edge (cores 32
to 63), each straight across the channel from its pin on the tile, on M5. All
other ports enter on the west edge on M4, from north to south: APB,
``pclk`` and ``presetn``, ``clk``, ``rst_n``, ``scan_en`` and ``test_mode``,
the host port, then the scan ports. The top's own cells take 14% of the
channel area after placement.

The top has M1 and M2 rails in the channels and M5 straps there, a VDD and VSS
pair 0.512 um apart in the middle of each 4.128 um gap between tiles and one
pair every 5.376 um from there (the tile pitch is 26 of these). The straps use
the same landing tracks as the tiles. A pitch of 1.536 um took a quarter of
the M5 tracks in the spine, where the crossbar's wires cross it, and made
global routing fail in run ``c11``. Over
everything lies a mesh of 1.6 um straps on M8 (horizontal) and M9 (vertical).
The M8 straps lie on the tiles' pin rows, VDD and VSS 4.11 um apart at a
pitch of 8.22 um. The two tile rows stand 147.96 um apart, 18 such pitches,
so one strap set meets the pins of the north and the mirrored south tiles.
The floorplan takes pitch and phase from the tile's LEF and stops if any
tile pin lies under no M8 strap of its net. The M9 straps run at a pitch of
20.48 um, VDD and VSS 10.24 um apart, and are the block's supply pins.

Stacked vias join the M8 straps to the tiles' pins and to the channel straps
with small M6 and M7 pads, eight cuts a layer at 0.078 um. Larger arrays
break the kit's deck, whose M6 pads may be at most 0.64 um wide across the
layer's direction and whose V6 cuts must stand 45 nm apart
(``runs/top_grid_drc.rst``). The platform gives M8 and M9 no resistance, so
the flow sets 8.4e-3 and 8.9e-3 for its own wire estimates.

Before routing, ``make top-grid-drop`` analyses the static drop of the placed
top's grid alone, with every tile at its own run's 38.4 mW and the top's
cells at an activity of 0.2, fed at the same bump points as the sign-off
analysis and with the sheet and cut resistances that the sign-off analysis
takes for the kit. It fails above the top's share of 2.5%. On the placed top
of run ``c16`` it read 1.06% on VDD and 1.13% on VSS, against 0.63% and 0.81% in
the sign-off analysis of the routed block (run ``s20``).

Manufacturability rules
-----------------------

``scripts/make_rules.py`` writes the rules at build time from the installed
kit (technology LEF, cell LEFs and the platform's track file), and the flow
applies them from the first placement on:

.. list-table::
   :header-rows: 1

   * - Rule
     - How it is applied
   * - Every cell with six or more signal pins gets one site of padding on
       each side
     - ``set_placement_padding`` on the 150 such masters of the three
       flavours, before global placement
   * - Clock trunks on M4 and M5 in the tile and on M6 and M7 at the top
     - the clock layer range of the router, which holds for every clock net
       but the last level
   * - One M7 track in four reserved over the block
     - the top's M7 track grid leaves that track out; supply vias land on
       the kept track midway between reserved ones

Scan
----

Right after the floorplan every flip-flop is replaced by its scan twin under
the same name (``DFFHQNx1`` to ``DFFHQNx3`` by ``SDFHx1`` to ``SDFHx3``, and
``DFFLQN`` by ``SDFL``). Since no ASAP7 scan flip-flop has an asynchronous
reset or a Q output, any other flip-flop stops the flow. ``SE`` goes to
``scan_en``.

After the first global placement the flip-flops of each clock are cut into
chains of equal length by vertical strips, west to east. Each strip runs up
its western half and down its eastern half, so a chain starts and ends near
the spine, where its ports are. A chain never ends on the first stage of a
synchroniser. The last flip-flop takes over the input of the port buffer
that the RTL tied low.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flip-flops a chain
   * - ``l1_tile``
     - 8 (``clk``, ports 0 to 7)
     - 444 and 445
   * - ``l1_cluster``
     - 5 on ``clk`` (ports 64 to 68), 1 on ``pclk`` (port 69)
     - 511 and 512; 22

``SDFH`` has only ``QN``, so each stage inverts, and repair may add an
inverter between two stages. The flow therefore lists each chain from the
final netlist in ``build/LEVEL/scan_chains.txt``: chain, position, instance,
and whether that stage's ``SI`` sees ``scan_in`` inverted, with a last line
for ``scan_out``.

Placement results
-----------------

Timing is at the slow corner with the functional constraints, ideal clocks
and placement parasitics. The top reads the timing view of the routed tile
of run ``t10``, which carries the tile's own clock tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS
     - Setup TNS
     - Worst path
   * - ``l1_tile``
     - 0 ps
     - 0 ps
     - reset-gated outputs (``init_req_valid``), met by 14 ps
   * - ``l1_cluster``
     - -290.0 ps
     - -607 ps
     - host response registers to their outputs on the west edge

At the top the placer spreads the cluster crossbar from the spine into the gaps and the north and
south channels, but that is not what costs time there. Fenced into the
spine, the crossbar got worse, because repair buffers on wires over the
tiles had to be legalized far into the spine. What mattered was the price
of area in repair: at the default, small cells drove 20 to 25 fF of spine
wire and the response arbitration missed by 132.5 ps. The top's stages now
repair at 20% of area for 1% of period, and on the tile of ``t10`` the
response paths met by 38 ps or more after placement
(``runs/top_placement.rst``). With the registered host outputs of the
present RTL, the placer puts the host response registers in the south
channel, far from their pins, and the repair of the clock tree stage brings
these paths back (``doc/top_layout.rst``). A target
density of 0.75 keeps more of the crossbar on the spine than 0.55 did.

Checks
------

``make check-floorplan`` holds both placed levels and the flow's settings to
the targets above: utilization, square tile, SRAM count, orientation, pairs
and bands, tile placement and channel widths, keep-outs, pin edges, layers
and order, landing tracks of the supply straps, the reserved M7 track,
padding, chains (walked from ``scan_in`` to ``scan_out`` through buffers and
inverters, and compared with the listing) and the routing and clock layers.
``make check-floorplan-bad`` runs it on a small tile with seven planted
faults in ``tests/cases/floorplan_bad`` and passes only if the check fails
and names each of them.
