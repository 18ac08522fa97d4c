Tile routing congestion
=======================

Runs ``t1`` to ``t4``, ``t6`` and ``t7`` in the run list, on the tile netlists of this round
(2,694 and 2,701 um2 of cells, 16 SRAMs, 47% starting utilization).

What failed
-----------

With the first floorplan (SRAM pairs at a uniform pitch of 15.36 um, 7.0 um
pin channels, bands 30 : 40 : 30, placement density 0.55) global routing
stopped with overflow. The router named the cause: 1,575 nets had to cross
the vertical line at x = 58.7 um, where it counted 1,116 tracks. The log
lines are kept with the tools (``tools/logs/tile_runs.txt``).

The SRAMs block M1 to M4 over their whole outline. East-west wires can only
run on M2 and M4 in the three bands, about 50 um of the 134 um core height,
and the tile crossbar sends every requester's request to all 16 banks and
every bank's read data back. With no capacity taken off any layer the global
route passed (17 overflowing edges), but a third of the die still asked for
more than detailed routing can fill.

Diagnosis
---------

The fullest gcells of the global route sat at the mouths of the SRAM pin
channels, where about 150 SRAM pins, their drivers and the hold buffers of
the SRAM inputs meet the centre band. Widening the pin channels to 9.5 um
(4.5 um behind each pair, same pair pitch of 30.72 um) cut the global wire
length from 525 to 458 mm, but the detailed router still stopped at 65,483
violations after four rounds.

Lowering the placement density to 0.42 spread the crossbar and brought the
overflow to zero, but the detailed router still stalled near 1,300 markers.
Of the 1,588 markers left, 1,400 lay in one patch of the centre band
(x 40 to 60 um, y 50 to 80 um), which held fewer cells than the rest of the
band: the wires through it, not the cells in it, filled the tracks.

Fix
---

The centre band now takes half of the free height (22.8 um instead of
18.5 um) and the port and remote bands a quarter each, with the wide pin
channels and a placement density of 0.38. The detailed router then closed
in 280 s with no violation.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Global route
     - Detailed route
   * - 7.0 um channels, 30 : 40 : 30, density 0.55, adjustments 0.2 to 0.5
     - 47,933 overflow, stopped
     - not run
   * - 9.5 um channels, 30 : 40 : 30, density 0.55, no adjustment
     - 38 overflow, 458 mm
     - 65,483 markers, stopped
   * - 9.5 um channels, 30 : 40 : 30, density 0.42, no adjustment
     - 0 overflow, 511 mm
     - 1,588 markers, stalled
   * - 9.5 um channels, 25 : 50 : 25, density 0.38, no adjustment
     - 0 overflow
     - 0 markers

What is still open
------------------

The global router still reports about a fifth of the die above what detailed
routing usually fills, so a netlist that grows by more than a few percent may
need the next step: fewer crossbar wires through the centre band (the RTL's
choice of where the request multiplexers sit) rather than more floorplan
room, since the tile size is fixed by the 47% utilization.
