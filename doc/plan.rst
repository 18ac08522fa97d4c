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
  until the request falls.

  The ``clk`` side keeps a generation bit. While the ``clk`` domain is in
  reset, the bit is held at the complement of the ``pclk`` side's echo as
  seen through the ``clk`` side's synchroniser, so every reset leaves the
  two different. The bit crosses to ``pclk`` through a two-stage
  synchroniser. The ``pclk`` side copies it into its echo only while no
  request is open, raises a request only while the two agree, and ends an
  open access with an error when the bit it sees changes. The ``clk`` side
  serves a request only while the echo it sees equals its generation. An
  access that the ``clk`` side applies after a reset was therefore taken
  after the ``pclk`` side had seen that reset, and it ends without error.
  An access that arrives while the echo differs waits one ``pclk`` cycle
  for it, which can also happen after ``presetn``, since that clears the
  echo. During a long reset the bit turns against each new echo, so
  accesses then end with an error after one round trip.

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
  reset tree of some 3,500 flip-flops. That incoming reset (``port_open``)
  is one register ahead of the level's local reset, so ready falls on the
  edge on which the logic enters reset and rises on the edge on which it
  leaves. ``REGION_SIZE`` and ``MAPPING`` pass one register at the top and
  one in each tile (and an equal one for the host remapper), so all 65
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
registers are not. With ``test_mode`` = 1 the two reset synchronisers, the
distribution register at the top and the ``pclk`` side's local reset
register are bypassed, so that ``presetn`` reaches the ``pclk`` logic
straight from its pin and ``rst_n`` reaches the local reset registers. The
local reset registers of the tiles and of the top's own ``clk`` logic stay
in both modes, and ``port_open`` is the incoming reset in both. We keep
them because ready would otherwise rise one edge after the skid buffers
leave reset, and a request held across the reset would be loaded twice.

Scan is full. A tile has eight chains of about 450 flip-flops; the top has
five ``clk`` chains and one ``pclk`` chain. In the RTL the scan outputs are
tied low; the flow swaps the flip-flops for scan flip-flops after the
floorplan and stitches the chains by location after the first global
placement.

Clock gating of release 1.3
---------------------------

Release 1.3 takes the tile's clock power where the workload leaves it
unused. The breakdown of release 1.1 (power recovery record) finds 1,928 of
a tile's 3,574 registers clocked in every cycle of the bench ``workload``:
1,016 on the free clock and 912 behind the core ports' data gates, which the
workload holds open in 94% of cycles. Each such register draws about
1.0 uW from its clock pin alone, and 1.5 uW when its data toggles as well.
A new gate goes where the registers behind it hold no needed data in most
cycles of that workload, or where a shared gate opens for data that only
some of its registers need. The saving of each row below is the power that
the release 1.1 run measured in those registers (internal power and the
switching of their outputs), times the share of their clocked cycles that
the gate removes.

Every new gate is an ``l1_clock_gate``, placed in the tile's RTL next to
the registers it serves. As for the gates of release 1.0, its test enable
is ``scan_en`` and its enable is forced on while the tile's local reset is
active. No gated register changes its value in a cycle in which the
original design reads it, and every port keeps its cycle-by-cycle values
whenever its valid is high. Port data outputs behind a new gate follow
their registers exactly, as below.

.. list-table:: New clock gates of each tile (workload duty and saving are estimates from the release 1.1 breakdown, TT, bench ``workload``)
   :header-rows: 1

   * - Registers
     - Count
     - Gates
     - Enable
     - Open in the workload
     - Saving (mW a tile)
   * - Bank merge registers (row, byte enables and data of a sub-word store)
     - 704
     - 16
     - ``merge_offered``, a sub-word store among the bank's requests
     - 0% (no sub-word stores), was 55% on the bank clock
     - 0.68
   * - Bank output registers
     - 512
     - 16
     - ``load_pending_q``
     - 29%, was 55%
     - 0.26
   * - Core port spare entries
     - 456
     - 8
     - ``head_valid_q & !out_sure``, unless the head is alone on its bank
     - under 1%, was 94% with the head
     - 0.65
   * - ``tgt`` spare entry
     - 61
     - 1
     - as the core ports
     - 0%, was free
     - 0.06
   * - Remote response buffer order, valid and waiting bits
     - 80
     - 1
     - ``write_valid | (|dequeue)``
     - 0%, was free
     - 0.08
   * - Response return stages, first stage (bank, ID, load)
     - 89
     - 9
     - ``offered``, the requester's request to the banks
     - 94% for the cores, 0% for ``tgt``
     - 0.02
   * - Response return stages, second stage
     - 89
     - 9
     - ``p1_valid_q``
     - 94% for the cores, 0% for ``tgt``
     - 0.02
   * - Core response data and ID
     - 288
     - 8
     - ``take_local | delivered | rsp_valid_q``
     - 94%
     - 0.00
   * - ``tgt`` response data and ID
     - 44
     - 1
     - ``tgt_return_valid | tgt_rsp_valid_q``
     - 0%, was free
     - 0.04
   * - Round-robin pointers of the 16 bank arbiters and the ``init`` arbiter
     - 152
     - 17
     - ``|request``, the enable that they already have
     - about 94% for the banks in use, 0% for ``init``
     - 0.00
   * - New gates' own power (86 gates at about 1.2 uW)
     -
     -
     -
     -
     - -0.10
   * - Total
     - 2,475
     - 86
     -
     -
     - 1.7

No enable passes through an arbiter. The grant is computed in the cycle
that sets the clock period (remap and steer result, arbitration, crossbar,
SRAM address pins), and a gate's clock edge comes ahead of its registers'
by the gate's own delay and a leaf, so an enable taken from the grant
would have had less time than the SRAM pins. Where a register loads on a
grant, its gate opens on the request instead, which the crossbar sees
before it arbitrates. That opens the gate in some cycles in which nothing
is granted, and the register's own load condition is unchanged, so those
cycles cost power but change no value.

The bank keeps one gate for the SRAM's clock pin, which now opens only for
an access or the merged write (``access_valid | merge_pending_q``); the
output register has its own gate, since it loads only in the cycle after a
load. The merge registers are read only in the cycle after a sub-word store,
so their gate opens when a sub-word store is among the bank's requests
(``merge_offered``).

The spare entry of a skid buffer used to load with every accepted request,
although its data is read only when the request arrives while the head
stalls. Its gate is open while the head holds a request, except when the
crossbar finds that request alone on its bank and the bank free
(``out_sure``). Such a request is always granted, so the head leaves and
the spare is not needed; in every other cycle the gate stays open, which
covers every cycle in which the spare must load. Both inputs come from
registers through the bank decode, so the late ``tgt_req_valid`` and the
grant stay off the enable. The ``init`` skid buffer keeps its shared gate,
since it leaves only on the port ``init_req_ready``, and the workload
leaves that gate closed.

The core and ``tgt`` response registers drive the tile's ports. Their gates
open for a new response and in the cycle after one, in which the register
loads zero as before, so these outputs keep exactly their values of release
1.2.

The arbiters, the first return stages and the core response registers are
busy in the workload and save next to nothing. They are gated all the same,
since any idle cycle of a core or a bank then costs no clock power, and the
arbiters' pointers keep their value when no request arrives exactly as
before, because the enable is the one that they already had.

Two registers stay on the free clock: the ``tgt`` head entry (61 flip-flops)
and the ``init`` response register (39). Their enables would be the ports
``tgt_req_valid`` and ``init_rsp_valid``, which arrive 941 and 991 ps into
the 1,176 ps cycle. Release 1.0 gated the ``tgt`` head and missed that
enable's setup by 8.4 ps (tile timing record), so the gate was taken out.
Together they draw about 0.10 mW a tile. The valid, ready, pending,
configuration and reset registers (113 flip-flops) also stay free. Each of
them either changes whenever its unit works or is a single flip-flop, so a
gate would cost about as much as it saves. The gates of the top are not
changed.

Clock tree of release 1.3
  The gates raise a tile's gated branches from 33 to 119. The tree is built
  from the breakdown rather than the stock settings. Leaves drive about 15
  sinks each and were planned as ``BUFx4f`` in place of ``BUFx12``; as
  built they are ``BUFx6f``, with a ``BUFx12`` root in place of ``BUFx24``.
  ``BUFx4f`` leaves drove too weakly and the tree builder added a level
  (816 buffers, latest register 285 ps at SS after the tree, against 252 ps
  with ``BUFx6f``), and the builder puts the root buffer at the root of
  every gated net, where a ``BUFx24`` gave 93 of them. The gates of the
  return stages and the arbiters' pointers serve 8 to 17 registers and
  drive them directly; the others serve 32 to 80 and drive them through one
  level of leaves, so their clock edge leads their registers' by the gate
  and one leaf. Global placement puts each gate next to its registers,
  since it is connected to them. Trunk wires are estimated on M5, where
  the rules hold them; leaf nets are short and run lower, and their delay
  is judged on the extracted wires after routing. The tile's latest clock
  arrival must stay near that of release 1.0 (251 ps at SS), since the
  block's insertion delay was 583 ps against 590 and the top's tree, which
  stays, was balanced to the old tile. The skew across the hierarchy must
  stay within 100 ps.

Estimated total
  About 1.7 mW a tile from the gates. The recovery record measured 0.97 mW
  a tile less clock power with ``BUFx4f`` leaves than with ``BUFx12``, at
  full activity on every clock net; at the workload the leaves below closed
  gates hardly toggle, and about 40% of the sinks stay clocked in most
  cycles, so the leaves give about 0.4 mW. The tree's own nets and buffers
  below closed gates stop toggling too: the tree drew 3.08 mW a tile in
  release 1.1, and the gates now closed most of the time serve about half
  of the sinks, so up to about 1 mW more. That is about 3 mW a tile and
  20 mW at the block, all estimates that the sign-off power run replaces.
  The target is at most 103.66 mW outside the SRAMs, 10% below release
  1.1's 115.176 mW and 11.3 mW below release 1.2's 114.98 mW. The SRAMs'
  clock pins also toggle less, since their gate no longer opens for the
  output register.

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
