Integration notes
=================

These notes are for the team that places ``l1_cluster`` in the accelerator.
The ports, registers and behaviour are in the interface page; the structure
and budgets are in the plan.

Placement and pins
------------------

The block is a rectangle about twice as wide as it is tall. The 64 core ports
leave on the north edge (cores 0 to 31, tiles 0 to 3) and the south edge
(cores 32 to 63, tiles 4 to 7), each tile's eight cores west to east in the
core partitions' pin order. The order of one core's signals is the same on
every tile and is kept in ``flow/l1_tile/pin_order.txt``. The cores abut the
block, so their port registers and ours face each other across the edge.
``clk``, ``rst_n``, ``pclk``, ``presetn``, the APB port, the host and DMA
port and the scan ports enter on the west edge.

The block routes signals on M1 to M7 and carries its supply mesh on M8 and
M9. One M7 track in four is left free over the whole block for the chip's
network-on-chip, which may route over it on those tracks without a
blockage of its own.

Clocks and timing
-----------------

``clk`` reaches every flip-flop and SRAM clock pin of the block within
590 ps of the block's clock pin, so the core partitions balance to that
insertion delay. Core port budgets are 470 ps outside the block for inputs
and outputs, counted from the mean clock arrival at the block's registers;
the host and DMA port has 590 ps and the APB port 5 ns. ``pclk`` is
asynchronous to ``clk``.

Resets and start-up
-------------------

``rst_n`` and ``presetn`` are asynchronous and active low, and each is
synchronised inside the block. ``rst_n`` must be low for at least four
``clk`` cycles. After every reset of the ``clk`` domain, software writes
``REGION_SIZE`` and then ``MAPPING`` before any core or the host sends a
request, and changes them again only while the block is idle. SRAM contents
survive a reset. For up to 8 ``pclk`` cycles after the ``clk`` domain leaves
reset an APB access may still end with ``apb_pslverr`` = 1 and no effect, so
software waits that long or repeats such an access.

Supply
------

The block's supply pins are its M9 straps, 1.6 um wide, VDD and VSS
10.24 um apart at a pitch of 20.48 um. The static drop analysis feeds them
at bumps of 16 um every 50 um per rail, as listed in
``signoff/l1_cluster.power.toml``, and reads 0.81% of drop at 304 mW with
every SRAM at 1.5 mW (run ``s20``). A chip grid that feeds the block less
densely must redo that analysis.

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` and ``test_mode``
high. There are 70 chains: eight per tile, five for the top's ``clk``
flip-flops and one for its ``pclk`` flip-flops. The chain order is written
with the netlist.

Hand-off views
--------------

``make views`` writes the views of each level into ``build/views/NAME/``,
where NAME is ``l1_cluster`` for the block and ``l1_tile`` for the tile.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.gds``
     - The final layout, as the flow streamed it
   * - ``NAME.lef``
     - The abstract. The block's is written from its final database, and
       the tile's is the one that the block was built with
   * - ``NAME.v``
     - The final netlist, with the scan chains
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - Timing views at the SS, TT and FF corners
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - Parasitics extracted from the final layout
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - The constraints of the functional and the shift mode

Each timing view is written in a run that loads its corner alone, from the
functional constraints without their input driving cells, because the view
would otherwise count the driver into every arc. The block's views time each
tile by the tile's view of the same corner. The kit has one set of
extraction rules, so the three SPEF files of a level hold the same
parasitics, each extracted in its own corner's run. Views that rest on the
typical-only Liberty of the SRAM macro are estimates at the slow and fast
corners. The SDC files take the mean clock arrival, from which the port
budgets count, from a procedure that comes with the sign-off command, so
they can only be read where that command is installed.
