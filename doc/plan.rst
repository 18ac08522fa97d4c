Design plan of the L1 memory subsystem
======================================

``l1_cluster`` is the shared L1 data memory of one 64-core cluster of the
kind described in *HERO: Heterogeneous Embedded Research Platform for
Exploring RISC-V Manycore Accelerators on FPGA* (section Platform,
subsection Hardware). As there, the cores are 32-bit RV32 cores that reach a banked,
software-managed L1 through a low-latency interconnect, with no data cache.
The block holds 128 KiB in 128 banks, each one ``fakeram7_256x32`` macro of
the ASAP7 platform (256 words of 32 bits), and runs at 850 MHz. The ports
and registers are specified in the interface page; this page explains how
the block is built.

The block is hardened as eight identical tiles (``l1_tile``) under a top
(``l1_cluster``). A tile serves eight cores from its own 16 banks and
exchanges remote requests with the other tiles through one outgoing port
(``init``) and one incoming port (``tgt``). The top holds the cluster
crossbar between these ports, the host and DMA port, the APB register block,
the reset synchronisers and the port buffers.

Data flow
---------

A core request passes a remapper, which turns the byte address into tile,
bank and row, and a steerer, which marks it local or remote. It is then
written into the core's port register. A local request competes in the tile
crossbar for its bank; a remote one competes for the tile's ``init``
register and crosses the cluster crossbar into the target tile's ``tgt``
register, which is the ninth requester of that tile's crossbar.

Local load (edges counted from the accepting edge E0):

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E0
     - remapped request written into the core's port register
   * - E1
     - bank arbiter grants; SRAM captures address and data
   * - E2
     - bank output register
   * - E3
     - core response register drives ``core_rsp_*``; the core samples it at E4

Remote load: E0 port register, E1 ``init`` register, E2 ``tgt`` register
of the target tile, E3 SRAM, E4 bank output register, E5 ``tgt`` response
register, E6 ``init`` response register of the sending tile, E7 core
response register, sampled at E8. Host load: E0 host port register, E1
``tgt`` register, E2 SRAM, E3 bank output register, E4 ``tgt`` response
register, E5 host response register, sampled at E6.

The single-cycle stages that bound the clock are the bank arbitration (port
register through a nine-way round-robin arbiter and the request multiplexer
to the address pins of 16 SRAMs), and the two block crossings through the
cluster crossbar (``init`` register to the target's ``tgt`` register with the
grant back to the sender, and ``tgt`` response register to the sender's
``init`` response register).

Tile units
----------

Port register
  A two-entry skid buffer per core. Its head is the port register. Ready is
  a register (high while at most one entry is used) and is gated low while
  the tile is in reset.

Remapper
  A bit permutation selected by ``REGION_SIZE`` and ``MAPPING.EN`` (see the
  address map in the interface page). It sits in front of the port register,
  so it costs no cycle.

Steerer
  Compares the mapped tile with the tile's own number (``cfg_tile_id``).

Tile crossbar
  Nine requesters (cores 0 to 7 and the ``tgt`` register, index 8) and 16
  banks. Each bank has a round-robin arbiter over the requesters whose head
  names it. A requester has one head, so it gets at most one grant per
  cycle, and the grant pops it. A bank grants nothing in a cycle in which it
  writes a merged word.

Bank
  The ``l1_sram`` wrapper of the macro, the read-modify-write register (row,
  byte enables, data) and the bank output register. A full-word store
  writes at the grant edge. A sub-word store reads at the grant edge and
  writes the merged word at the next edge. A load's word is captured in the
  bank output register one edge after the grant.

Response return
  Each requester keeps two pipeline registers with the granted bank, the ID
  and whether the request was a load. At the third edge after the grant the
  requester's response register takes the bank output register of that
  bank, or 0 for a store. Responses never collide, because each requester
  has at most one grant per cycle and every bank has the same delay.

Remote out
  A round-robin arbiter over the cores whose head is remote. It writes the
  ``init`` skid buffer (two entries, registered ready) while the tile holds
  a credit. The cluster crossbar's grant pops only the ``init`` head.

Credits and remote response buffer
  A tile has 8 credits, one per open remote request, so its remote response
  buffer of 8 entries cannot overflow. The round trip from the ``init``
  write to the response's delivery is 7 cycles, so 8 credits sustain one
  remote request per cycle. A credit returns when its response reaches the
  core response register.

  The hold-back described under Response merge keeps the buffer far below
  its size. A buffered response waits at most three cycles, and at most one
  response is written per cycle, so no more than three entries are valid at
  once and only entries 0 to 3 are ever written. This bound rests on an
  argument over the pipeline, not a proof. ``make rsp-bound`` checks it in
  every bench run with a monitor bound into each buffer, and fails once the
  hold-back acts a cycle late (``make rsp-bound-bad``). The buffer keeps one
  entry per credit all the same: that alone rules out overflow, whatever
  the hold-back does, and the four unused entries cost about 190 flip-flops
  per tile.

Response merge
  Per core, the local response wins the core response register. A remote
  response that cannot go straight from the ``init`` response register is
  buffered, and the buffer is read per core, oldest first. While the buffer
  holds a response for core c, c's local requests are not offered to the
  bank arbiters, so c's response slot frees within three cycles (the local
  grants already made drain first).

``tgt`` port
  A two-entry skid buffer with registered ready, whose head is requester 8.
  Its responses leave from the ``tgt`` response register without a ready.

Top units
---------

Cluster crossbar
  Requests: nine sources (the eight ``init`` heads and the host port
  register) to eight targets, with a round-robin arbiter per target. A
  target is granted only while its ``tgt_req_ready`` is high and its
  reservation counter is below 6. The grant goes back as ``init_req_ready``.
  A tile never sends to itself.

  Responses: each tile's ``tgt_rsp_*`` is written into a six-entry buffer of
  its own, bypassed when empty. Nine destinations (eight tiles and the host)
  each have a round-robin arbiter over the buffer heads addressed to them.
  Destinations always accept. A reservation slot is held from the grant to
  the cycle in which the response leaves the buffer, five cycles without
  contention, so six slots sustain one request per cycle per target.

Host port
  A remapper, a two-entry skid buffer and the host response register.

APB register block
  ``REGION_SIZE`` and ``MAPPING`` are held once, in the ``clk`` domain. The
  ``pclk`` side reaches them through a four-phase handshake (request and
  acknowledge each through a two-stage synchroniser) with address, data and
  direction held stable while the request is up, and read data held stable
  until the request falls. A ``clk``-domain status bit crosses to ``pclk`` so
  that accesses during a ``clk`` reset end at once with an error. After its
  reset the ``clk`` side waits to see the request low before it serves one,
  so a request raised before or during the reset is never served.

  From release 1.1 the block also holds ``LOCK`` in the ``clk`` domain. The
  ``clk`` side refuses a write to the mapping while ``LOCKED`` is set and
  returns the refusal in bit 0 of the held read data, which the ``pclk``
  side samples after the acknowledge as it does read data, so the lock needs
  no crossing of its own.

Reset and configuration distribution
  ``rst_n`` passes a two-stage synchroniser and one distribution register
  at the top, then one register in each tile and one for the top's own
  logic. Every ready and valid output has a register of its own that
  takes its next value already gated by the incoming reset, so that the
  output leaves a flip-flop directly and does not sit at the far end of the
  reset tree of some 3,500 flip-flops. ``REGION_SIZE`` and ``MAPPING`` pass one register at the top and one
  in each tile (and an equal one for the host remapper), so all 65
  remappers change on one edge.

Tile ports
----------

The tile ports carry mapped addresses: ``addr[16:2]`` holds the physical word
as row ``[16:9]``, tile ``[8:6]`` and bank ``[5:2]``, which is the
interleaved form.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Tile clock, from the top's tree
   * - ``rst_n``
     - in
     - 1
     - Synchronised reset from the top's distribution register
   * - ``cfg_tile_id``
     - in
     - 3
     - The tile's number, tied at the top
   * - ``cfg_region_size``, ``cfg_mapping_en``
     - in
     - 4, 1
     - Mapping from the top's configuration register
   * - ``core_*``
     - 
     - 8 cores
     - As the block's core ports, slices 0 to 7
   * - ``init_req_valid``, ``init_req_ready``
     - out, in
     - 1, 1
     - Outgoing remote request; ready is the cluster crossbar's grant
   * - ``init_req_addr``
     - out
     - [16:2]
     - Mapped word address
   * - ``init_req_wdata``, ``init_req_be``, ``init_req_we``
     - out
     - 32, 4, 1
     -
   * - ``init_req_id``
     - out
     - 7
     - Core within the tile [6:4] and the core's ID [3:0]
   * - ``init_rsp_valid``, ``init_rsp_rdata``, ``init_rsp_id``
     - in
     - 1, 32, 7
     - Response to an outgoing request
   * - ``tgt_req_valid``, ``tgt_req_ready``
     - in, out
     - 1, 1
     - Incoming request; ready is a register
   * - ``tgt_req_addr``
     - in
     - [16:2]
     - Mapped word address (tile bits equal ``cfg_tile_id``)
   * - ``tgt_req_wdata``, ``tgt_req_be``, ``tgt_req_we``
     - in
     - 32, 4, 1
     -
   * - ``tgt_req_id``
     - in
     - 12
     - Source [11:8] (tile 0 to 7, host 8) and its ID [7:0]
   * - ``tgt_rsp_valid``, ``tgt_rsp_rdata``, ``tgt_rsp_id``
     - out
     - 1, 32, 12
     - Response to an incoming request, without ready
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - The tile's scan chains

Clock gates, resets and test
----------------------------

Clock gates are ASAP7 ICG cells behind the ``l1_clock_gate`` wrapper. One
gates each bank (the SRAM's clock pin, the read-modify-write and output
registers), and others gate the data registers of the skid buffers and
response buffers. The test enable of every gate is ``scan_en``. The enable
of every gate is forced on while the local reset is active, so that gated
registers take their reset values.

Registers use the local reset synchronously, because no ASAP7 scan
flip-flop has an asynchronous reset. Only control registers are reset; data
registers are not. With ``test_mode`` = 1 the synchronisers and the
distribution and local reset registers are bypassed, so that ``rst_n`` and
``presetn`` reach the logic straight from the pins.

Scan is full. A tile has eight chains of about 450 flip-flops; the top has
five ``clk`` chains and one ``pclk`` chain. In the RTL the scan outputs are
tied low; the flow swaps the flip-flops for scan flip-flops after the
floorplan and stitches the chains by location after the first global
placement.

Size
----

The first synthesis at the slow corner, with ``BANKS_PER_TILE`` = 16, gave
the counts below. Eight banks per tile would shrink the tile further from
the planned size, so 16 stays. The planned sizes of the architecture were
estimates; the counts of the first synthesis replace them as the planned
size, with the port buffers that the flow adds at the top counted apart.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned (estimate)
     - First synthesis
     - Flip-flops
   * - ``l1_tile``
     - 25,000
     - 18,493
     - 3,556
   * - ``l1_cluster``, own logic
     - 15,000
     - 9,907 (with the eight tile instances)
     - 2,581
   * - Block
     - 215,000
     - about 158,000
     - about 31,000

The tile has fewer cells than planned mainly because the response return
carries only the granted bank and ID through the requester's pipeline, so
the banks need no ID or requester registers, and because the response data
reaches each requester through one 16-way multiplexer selected by a
registered bank number. The top's port buffers (one per core port signal,
about 7,200) come on top of its own logic once the flow buffers the ports.
Sizes and margins of the floorplan are derived in the floorplan page, and
the port budgets of the tile in the timing page.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - ``clk`` 1.176 ns, ``pclk`` 10 ns, asynchronous
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - ``clk`` and ``pclk`` 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
