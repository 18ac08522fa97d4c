Top supply stacks against the DRC deck
======================================

Run ``s5``, the whole sign-off run of the top of ``c9``, failed DRC on the
supply grid alone:

.. code-block:: text

   fail rule/M6.W.2: 1308 of 'Max. vertical width of M6 : 640nm'
   fail rule/M6.W.3: 818 of 'M6 vertical width may not be an even integer multiple of its minimum width'
   fail rule/V6.S.1-2-3: 31409 of 'Min. spacing between V6 : 45nm'
   fail rule/V7.M7.EN.1: 78 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Every M5 to M8 stack over the tiles and in the channels had an M6 pad as
tall as the crossing (1.572 um), against a deck that allows 0.64 um on M6
across its preferred direction, and V6 cuts 34 nm apart against 45.

A trial on the top's floorplan alone (grid only, streamed to GDS and run
through the platform's KLayout deck on M4 to M9) limited each stack to eight
cuts at a pitch of 0.078 um (``-max_columns 1 -max_rows 8 -cut_pitch
0.078`` on both M5 to M8 connections):

.. list-table::
   :header-rows: 1

   * - Rule
     - Whole die, before
     - Whole die, after
   * - M6.W.2
     - 4,107
     - 0
   * - M6.W.3
     - 1,458
     - 0
   * - V6.S.1-2-3
     - 98,834
     - 0
   * - V7.M7.EN.1
     - 0 (78 in sign-off's windows)
     - 0

It also cuts each stack from 24/24/21 to 8/8/8 cuts on V5/V6/V7, about
3.5 ohm a stack against 1.2. The same run ``s5`` found a static drop of
12.3% on VDD and 8.8% on VSS at the top, against 2.5%, with the tiles' current
entering at their centres, so the change was not taken into the flow: the
grid needs more stacks, not fewer cuts, and both faults are to be answered
together. The change was not routed or signed off. The rule check of the
project also learned from this trial that it had not read the grid's
generated vias (two spaces before some keywords in the DEF); it now reads
118,500 M7 shapes on the routed top and passes.
