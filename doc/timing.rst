Timing budgets
==============

Both levels run ``clk`` at 1176 ps. Every single-cycle path loses 35 ps of
setup uncertainty, so a span from one register to the next has 1141 ps, and
all cells and wires carry a 5% derate (10% on the SRAM, whose Liberty is
typical only). Hold uncertainty is 8 ps. ``pclk`` runs at 10 ns and is
asynchronous to ``clk``.

Port budgets count from the mean clock arrival at the registers of the level
that is being timed, not from the clock pin. The top's clock tree delivers
the tile's clock so that the tile's registers see it at the same mean time as
the top's own registers. A budget therefore splits a span between the levels
without any term for insertion delay, and we only keep a little of each
top share for the skew between the two means.

Budgets of the block
--------------------

These are fixed by the limits of ``l1_cluster``: 470 ps outside the block for
the core ports, 590 ps for the host port and 5 ns of ``pclk`` for the APB
port, each for inputs and for outputs. The top's constraints give exactly
these values as ``-max`` and 0 as ``-min``.

The two reset pins have no clock. Each one feeds only the first flip-flop of
its synchroniser, so we bound that wire with a maximum delay (1000 ps for
``rst_n`` and 2000 ps for ``presetn``) and drop its hold check. The APB
handshake crosses in both directions under a bound of 1000 ps with no hold
check. A request reaches the ``clk`` side through two flip-flops, so the held
address, data and direction have been stable for at least one full ``clk``
period when they are sampled, and 1000 ps leaves room for skew. The read
data and the acknowledge go back the same way against the slower ``pclk``.

Budgets of the tile
-------------------

The tile's ports fall into four groups.

Core ports run between the block edge and the tile's outer edge, through the
top's port buffers in the 6 um channel. We give the top 100 ps for the buffer,
the short wire and the skew, so the tile sees 470 + 100 = 570 ps outside and
keeps 571 ps for itself. The input side needs most of that: the remapper and
the steerer sit in front of the port register.

Crossbar ports carry the three single-cycle spans through the cluster
crossbar:

- request: the ``init`` register of tile A, the target's arbiter at the top,
  and the ``tgt`` skid buffer of tile T;
- grant: the same arbiter, fed by A's ``init_req_valid`` and T's registered
  ``tgt_req_ready``, back to A's ``init_req_ready``;
- response: the ``tgt`` response register of T, the response buffer and
  destination arbiter at the top, and A's ``init`` response register.

Each output of these spans comes from a register at the tile's inner edge,
and 150 ps covers its clock-to-output time and the output buffer. A data
input only has to pass one multiplexer into its register, so it also gets
150 ps. ``init_req_ready`` and ``tgt_req_valid`` get 200 ps because they steer
the multiplexers and clock gate of a whole skid buffer (about 60 loads). The
top keeps the rest, 841 ps for data and 791 ps for valid and ready, which must
cover the arbiter and up to 450 um of wire each way between the outer tiles.

Reset and mapping come from the top's distribution registers and enter one
register in each tile, so the tile needs only 200 ps and the top has 941 ps
less its own clock-to-output to reach all eight tiles. ``cfg_tile_id`` is
tied at the top and never changes. It meets the mapped address at the
steerer, so it takes the core inputs' 570 ps and never limits the tile.

The ``-min`` of every tile port is 0, except at the inputs that come from
the cluster crossbar (``tgt_req_*``, ``init_req_ready`` and ``init_rsp_*``),
which get 60 ps. Each of them starts at another tile's register and crosses
the top's arbiter and its wires, so it never arrives that early, and flat
hold at the top checks the whole path. With 0 there, the 150 ps that the
tile keeps for setup had to hold about 65 ps of hold buffers as well, and
the repairs traded one miss for the other.

Scan ports carry data only in shift mode. In functional mode the tile's
take the core ports' budget, and the block's get 200 ps outside, because
the ends of the tiles' chains lie up to 450 um from the west edge. In shift mode
every port of both levels has 2 ns of the 10 ns period, and the tile's
crossbar inputs keep their earliest arrival of 60 ps.

.. list-table:: Tile port budgets in ``func`` (ps)
   :header-rows: 1

   * - Ports
     - Direction
     - ``-max``
     - Tile
     - Top
   * - ``core_req_*`` except ready
     - in
     - 570
     - 571
     - 100
   * - ``core_req_ready``, ``core_rsp_*``
     - out
     - 570
     - 571
     - 100
   * - ``init_req_*`` except ready
     - out
     - 991
     - 150
     - 841 (data), 791 (valid)
   * - ``init_req_ready``
     - in
     - 941
     - 200
     - 791
   * - ``tgt_req_valid``
     - in
     - 941
     - 200
     - 791
   * - ``tgt_req_addr``, ``_wdata``, ``_be``, ``_we``, ``_id``
     - in
     - 991
     - 150
     - 841
   * - ``tgt_req_ready``
     - out
     - 991
     - 150
     - 791
   * - ``tgt_rsp_*``
     - out
     - 991
     - 150
     - 841
   * - ``init_rsp_*``
     - in
     - 991
     - 150
     - 841
   * - ``rst_n``, ``cfg_region_size``, ``cfg_mapping_en``
     - in
     - 941
     - 200
     - 941
   * - ``cfg_tile_id``
     - in
     - 570
     - 571
     - tied
   * - ``scan_in``, ``scan_out``
     - in, out
     - 570
     - 571
     - 100

As an example, take a request from tile 0 to tile 7. Tile 0's ``init``
register drives ``init_req_valid`` within 150 ps of the mean clock arrival.
The top then has until 941 ps to decode the target, arbitrate and bring
``tgt_req_valid`` to tile 7, whose skid buffer uses the last 200 ps before
the setup edge at 1141 ps. The grant must be back at tile 0 by the same
941 ps, so arbiters near the middle of the spine keep both legs short.

Every input and output of the tile is driven by a ``BUFx4_ASAP7_75t_L`` and
loaded with 5 fF, as at the block's ports. Timing views of the tile for the
top are written without these driving cells.

Figures that are estimates
--------------------------

The SRAM macro comes with a Liberty view at the typical corner only and with
an abstract (LEF) but no layout. We time it at SS and FF from that typical
view with a 10% derate instead of 5%, which covers the spread that we expect
but is not a characterisation. Every figure that rests on the view or on the
abstract is therefore an estimate:

- setup and hold at SS and FF of paths that start or end at a bank, and the
  tile's worst slack wherever such a path is the worst one;
- the timing views of the tile and of the block at every corner, since they
  are written with the SRAM's view in the timing graph;
- the SRAM's share of power (its view at TT, raised to 1.5 mW per macro)
  and the static drop computed from it;
- design rule, LVS and antenna results inside the SRAM, whose cell is empty
  in the GDS.

The README's table and the integration notes mark these figures.
