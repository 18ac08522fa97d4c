Clock gating of release 1.3
===========================

Release 1.3 goes to the causes that the breakdown of release 1.1 names
(power recovery record, "Where the power is"): registers clocked in every
cycle and a clock tree whose leaves and nets toggle whether or not their
registers need the edge. The RTL gets 86 clock gates a tile (plan, "Clock
gating of release 1.3"), the tile is laid out again inside the outline,
pins and pin order of release 1.0, and the block of release 1.2 takes the
new tile's views. Runs ``g1`` to ``g13`` are layout trials of the new tile
made before this record was written and are given only as their figures
were read then; ``g14`` onwards rebuild from the committed scripts, ``m1``
is the mutant draw, ``p2`` a sign-off power trial.

The plan and its review
-----------------------

The plan lists each new gate, its registers, its enable and the saving that
the breakdown of release 1.1 gives it (1.7 mW a tile from the gates, and up
to 1.4 mW from the tree, all estimates). It was reviewed before the RTL
changed, from the requirements, the plan and the interface page alone,
working the cases that the release asks for; the three findings and their
fixes stand in the design review ("Release 1.3 clock gating").

The RTL change
--------------

``eco/gating/clock_gates.rtl.patch`` applies after the patches of release
1.1 to a copy of the sources in ``build/gated/src`` (``make gated-src``), so
that releases 1.0 to 1.2 build from the same checkout as before. Every new
gate is an ``l1_clock_gate``. The locked testbench passes on the patched
RTL in the tile's configuration and the block's (16 of 16 bench items in
``m1``; 64 local and 8 remote requests a cycle, load latencies 4 and 8 as
in every release), and ``doc/interface.rst`` is unchanged.

Synthesis of the patched tile (``build/gated/synth``): 18,584 cells, 3,574
registers, 119 clock gates, area 8,256.3 um2, against 18,802 cells and
8,220.3 um2 in release 1.0. The floorplan script of release 1.0, given the
die of release 1.0's tile, puts the SRAMs, pins and grid where they were;
the cells then fill 46.8% of the free area (release 1.0: 46.6%). Neither
the netlist nor the outline was changed to move that figure.
