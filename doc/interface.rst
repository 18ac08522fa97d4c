Interface of ``l1_cluster``
===========================

The block is the shared L1 data memory of one 64-core cluster. It holds
128 KiB in 128 banks of 256 words of 32 bits and serves 64 core ports, one
host and DMA port, and an APB port that sets the address mapping. Every
request gets exactly one response. This page gives what can be seen at the
ports and registers, and it is written so that a testbench can be built from
it alone.

Ports
-----

Core ``c`` (0 to 63) uses slice ``c`` of every ``core_`` vector, so its
address is ``core_req_addr[32*c+31:32*c]`` and its ID is
``core_req_id[4*c+3:4*c]``. Core ``c`` belongs to tile ``c / 8``.

.. list-table:: Block ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 850 MHz (1.176 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - Reset of the ``pclk`` domain, active low
   * - ``core_req_valid``
     - in
     - 64
     - clk
     - Request valid, one bit per core
   * - ``core_req_ready``
     - out
     - 64
     - clk
     - Request accepted when valid and ready are both high at a rising edge
   * - ``core_req_addr``
     - in
     - 64 x 32
     - clk
     - Byte address; bits 1:0 and 31:17 are not decoded
   * - ``core_req_wdata``
     - in
     - 64 x 32
     - clk
     - Store data
   * - ``core_req_be``
     - in
     - 64 x 4
     - clk
     - Byte enables of a store; ignored for loads
   * - ``core_req_we``
     - in
     - 64
     - clk
     - 1 for a store, 0 for a load
   * - ``core_req_id``
     - in
     - 64 x 4
     - clk
     - Transaction ID, returned with the response
   * - ``core_rsp_valid``
     - out
     - 64
     - clk
     - Response valid for one cycle; there is no ready
   * - ``core_rsp_rdata``
     - out
     - 64 x 32
     - clk
     - Load data; 0 for a store
   * - ``core_rsp_id``
     - out
     - 64 x 4
     - clk
     - ID of the request that is answered
   * - ``host_req_*``, ``host_rsp_*``
     - 
     - 
     - clk
     - Host and DMA port, the same signals as one core port but with 8-bit
       ``host_req_id`` and ``host_rsp_id``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Register byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, valid in the cycle in which ``apb_pready`` is high
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - Transfer end and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - Scan shift enable and test mode; held at 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 70 each
     -
     - Scan chains: bits 8t to 8t+7 are tile t's, 64 to 68 the top's
       ``clk`` chains and 69 its ``pclk`` chain

All outputs come straight from registers.

Requests and responses
----------------------

A request is accepted at a rising edge of ``clk`` at which ``req_valid`` and
``req_ready`` are both high. Once ``req_valid`` is raised, the request is held
unchanged until it is accepted. ``req_ready`` does not depend on
``req_valid`` in the same cycle.

A load (``we`` = 0) returns the whole word at ``addr[16:2]``. A store with
``be`` = 4'b1111 writes the whole word. A store with any other ``be``
(including 0) writes only the enabled bytes and keeps the others; the bank
reads the word and writes the merged word on the next cycle, so the bank is
busy for two cycles. A store's response carries ``rsp_rdata`` = 0.

A response is valid for exactly one cycle, and the receiver must take it.
Responses to one port can come back in another order than the requests
were made (a local response can overtake a remote one); they are matched by
ID. A port may reuse an ID while an earlier request with that ID is still
open, but then it cannot tell the two responses apart unless both go to the
same bank (see Ordering).

Load latency, counted from the edge at which the request is accepted to the
edge at which the requester samples ``rsp_valid`` high, with no contention:

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - Limit
   * - Core to a bank of its own tile
     - 4
     - 5
   * - Core to a bank of another tile
     - 8
     - 9
   * - Host to any bank
     - 6
     -

Stores have the same latency as loads on the same path. Contention only
adds cycles, so no response comes earlier than the figure in the table.

A port accepts one request per cycle. With no bank conflicts, all 64 core
ports can be accepted in every cycle while every core addresses its own tile
(64 requests per cycle). The host port, too, takes one request in every
cycle while its requests meet no contention. Remote traffic reaches 8
requests per cycle across the block when the eight tiles send to eight
different tiles (a permutation). Under uniform random targets the rate is
lower, because a tile's single outgoing queue blocks behind a request whose
target is busy. A stream of sub-word stores to one bank is served at one
every two cycles.

Address map
-----------

The block decodes ``offset = addr[16:0]``. In the interleaved layout, the
word ``offset[16:2]`` lies in tile ``offset[8:6]``, bank ``offset[5:2]``,
row ``offset[16:9]``. Consecutive words therefore go to consecutive banks,
and 16 consecutive words stay in one tile.

With ``MAPPING.EN`` = 1 and ``REGION_SIZE`` = j, the addresses below
``2^(9+j)`` form the sequential region. There, a word lies in tile
``offset[8+j:6+j]``, bank ``offset[5:2]``, row ``offset[5+j:6]`` (with j = 0
the row is 0). Every tile then holds one block of ``2^(6+j)`` bytes at
tile-relative addresses ``t * 2^(6+j)`` onwards, which fills rows 0 to
``2^j - 1`` of all its 16 banks. All other addresses keep the interleaved
layout. Example: j = 3 and ``offset`` = 0x280 give tile 1, bank 0, row 2,
where the interleaved layout would give tile 2, bank 0, row 1.

Each request is mapped with the setting that the port's remapper holds at the
edge at which the request is accepted. All 65 remappers change on one edge
(see Registers). The mapping moves no data. After a change, an address may
name another physical word than before.

A request from core ``c`` goes through tile ``c / 8``. If the mapped tile
is that tile, the request is local, otherwise remote. The host port always
reaches the target tile through the cluster crossbar.

Registers
---------

The registers sit at the APB byte addresses below, in the ``clk`` domain.
Bits that are not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``REGION_SIZE``
     - 3:0
     - RW
     - 0
     - j, the sequential region is ``2^(6+j)`` bytes per tile; values 0 to 8
   * - 0x004
     - ``MAPPING``
     - 0 (``EN``)
     - RW
     - 0
     - 1 enables the sequential region
   * - 0x008
     - ``LOCK`` (from release 1.1)
     - 0 (``LOCKED``)
     - W1S
     - 0
     - 1 refuses writes to ``REGION_SIZE`` and ``MAPPING``

An access ends with ``apb_pslverr`` = 1 and has no effect in these cases:
the address is none of the registers' (0x000 and 0x004, and from release
1.1 also 0x008); a write to ``REGION_SIZE`` has ``apb_pwdata[3:0]`` above
8; the ``clk`` domain is in reset; from release 1.1, a write to
``REGION_SIZE`` or ``MAPPING`` while ``LOCKED`` is 1. A read that ends
with an error returns ``apb_prdata`` = 0. Every other access is applied
whole and ends with ``apb_pslverr`` = 0.

The port follows APB with wait states. An access crosses into the ``clk``
domain and back by a four-phase handshake, so ``apb_pready`` rises a few
cycles after the access phase starts (at most 8 ``pclk`` cycles with
``clk`` at 850 MHz). A new access may start in the cycle after ``apb_pready``;
``apb_pready`` then stays low until the previous handshake has fully closed.

A written value reaches every remapper of the block on the same ``clk``
edge. That edge comes after the write's access phase begins and no later
than the fourth rising edge of ``clk`` after the ``pclk`` edge at which
``apb_pready`` is sampled high, and a request accepted at or after that
fourth edge uses the new value. Software writes the mapping after each
reset of the ``clk`` domain and before traffic starts, and changes it only
while the block is idle.

Ordering and contention
-----------------------

Each bank serves one access per cycle and picks among its requesters (the
eight cores of its tile and the tile's incoming remote queue) in
round-robin order. The outcome of every contention follows from that:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests of one port to the same word
     - Served in issue order. A load sees every earlier store of the same
       port.
   * - Requests of one port to one bank
     - The responses come back in the order of the requests.
   * - Requests of different ports (cores or host) to one word
     - Served one at a time; the order among ports is free. The results are
       those of some serial order that keeps each port's own order, and a
       load returns the word as left by every access served before it.
   * - A sub-word store and a load or store to the same word
     - The store is atomic. No access to its bank is served between its
       read and its write, so a later load sees the merged word.
   * - Host against cores
     - As between cores. The host enters a tile through the tile's remote
       queue, like remote core requests.
   * - A local and a remote response for one core in the same cycle
     - The local one is delivered first. The remote one waits in the tile
       and is delivered at most 3 cycles later than without contention,
       plus one cycle for each older remote response to that core that is
       still waiting. The bound counts from the response's arrival at the
       tile; a remote request's own wait behind a local request at the head
       of its port register comes on top. While a remote response waits for
       a core, that core's local requests are not granted, so a tile never
       holds more than three waiting remote responses for its eight cores
       together.
   * - More than 8 remote requests open from one tile
     - The tile holds back further remote requests (its ports' ready falls
       once their queues fill) until responses return.
   * - A mapping change under traffic
     - Each request uses the old or the new mapping entirely, as set out
       under Address map. Requests already accepted complete as mapped.

Register lock (release 1.1)
---------------------------

Boot code sets the mapping and then writes 1 to ``LOCK``, so that later
software cannot change the mapping by mistake. A write to ``LOCK`` with
``apb_pwdata[0]`` = 1 sets ``LOCKED``. A write with ``apb_pwdata[0]`` = 0
has no effect. Both end with ``apb_pslverr`` = 0, and the other bits of
``apb_pwdata`` are ignored. No write clears ``LOCKED``.

While ``LOCKED`` is 1, a write to ``REGION_SIZE`` or ``MAPPING`` ends with
``apb_pslverr`` = 1 and changes neither register, so the remappers keep the
mapping that traffic already sees. Reads of every register work as before,
and a read of ``LOCK`` returns ``LOCKED`` in bit 0 and 0 in the other bits.

``LOCKED`` lives in the ``clk`` domain beside the mapping. A write is
checked against ``LOCKED`` at the ``clk`` edge at which the ``clk`` domain
applies it, and accesses are applied one at a time in the order in which
they end. A write to ``REGION_SIZE`` or ``MAPPING`` that starts after the
``apb_pready`` cycle of a write that set ``LOCKED`` is therefore refused.

``LOCKED`` follows the reset rules of ``REGION_SIZE`` and ``MAPPING``:

* A reset of the ``clk`` domain clears ``LOCKED`` from edge S+3 on, together
  with the mapping. After the domain leaves reset, writes to ``REGION_SIZE``
  and ``MAPPING`` are applied again until ``LOCK`` is written once more.
* A reset of ``pclk`` alone leaves ``LOCKED`` as it is, as it leaves the
  mapping.
* A write to ``LOCK`` that is in flight across a ``clk`` reset has one of
  the two outcomes given under Reset. It ends with ``apb_pslverr`` = 1 and
  ``LOCKED`` stays 0 after the reset, or it ends with ``apb_pslverr`` = 0
  and was applied whole, before the reset began (the reset then clears
  ``LOCKED``) or after the domain left reset (``LOCKED`` is then 1).
* A write to ``REGION_SIZE`` or ``MAPPING`` that is in flight across a
  ``clk`` reset while ``LOCKED`` is 1 is refused if the ``clk`` domain
  reaches it before the reset, and ends with ``apb_pslverr`` = 1 with no
  effect. If the access is still waiting when the domain has left reset, it
  ends as set out under Reset, and when it is applied there, it finds
  ``LOCKED`` = 0 and is applied whole with ``apb_pslverr`` = 0.
* A write to ``LOCK`` that is cut by ``presetn`` is applied whole or not at
  all, as every access is.

Reset
-----

Each reset is synchronised in its own domain. Let S be the first rising
edge of ``clk`` at which ``rst_n`` is low, and R the first rising edge at
which it is high again. The ``clk`` domain enters reset at the third edge
after S (S+3). A request can still be accepted, and a response delivered,
at edge S+3, but that request is dropped. From edge S+4 to edge R+3,
``core_req_ready``, ``host_req_ready``, ``core_rsp_valid`` and
``host_rsp_valid`` are low. Requests in flight are dropped without a
response (a store among them may or may not have been written), the SRAM
contents are otherwise kept, and ``REGION_SIZE`` and ``MAPPING`` return to
0. The domain leaves reset after edge R+3, so ``core_req_ready`` and
``host_req_ready`` are high in the cycle that follows and a request can be
accepted at edge R+4. ``rst_n`` must stay low for at least 4 ``clk``
cycles. During a reset of the ``clk`` domain, APB accesses end with
``apb_pslverr`` = 1 and have no effect.

An APB access and a ``clk`` reset can overlap in any phase, and a short reset
can begin and end while one access is waiting. The outcome is then one of
these two:

* The access ends with ``apb_pslverr`` = 1, also when the ``clk`` domain
  has left reset again before the access ends. It was either never applied
  or applied before the reset began, in which case the reset has undone
  it. Until a later access writes them, ``REGION_SIZE`` and ``MAPPING`` keep
  their reset value of 0.
* The access ends with ``apb_pslverr`` = 0 and was applied whole, either
  before the reset began (the reset then returns the registers to 0, as it
  does after any write) or after the domain left reset.

A write that ends with ``apb_pslverr`` = 1 therefore never changes a register
that a read after the reset returns. The ``pclk`` side learns of each
``clk`` reset through a synchroniser, and it ends with ``apb_pslverr`` = 1
any access that is open when it sees the reset. After a reset the ``clk``
domain applies only accesses that the ``pclk`` side took after it had seen
that reset, and these end without error. The ``pclk`` side sees a reset
only after the synchroniser's delay, so an access that starts within 8
``pclk`` cycles after the domain leaves reset may still end with
``apb_pslverr`` = 1, and one that starts later ends without error. Every
access ends within 8 ``pclk`` cycles of its access phase in any of these
cases.

``pclk`` may stop while no APB access is in progress, and ``clk`` traffic
does not need it. For a ``clk`` reset that falls into such a stop, the 8
``pclk`` cycles after the domain leaves reset are counted from the first
``pclk`` edge after the restart.

The ``pclk`` domain is reset the same way by ``presetn``. Let pS be the
first rising edge of ``pclk`` at which ``presetn`` is low, and pR the first
at which it is high again. An access can still end at edge pS+3. From edge
pS+3 no access is taken, and ``apb_pready`` is low from edge pS+4 to edge
pR+3. An access whose ``apb_psel`` rises after edge pR+3 is served. A reset
of ``pclk`` alone leaves the mapping and all ``clk`` traffic untouched. An
access that is cut by ``presetn`` is applied whole or not at all. A reset of
``clk`` alone leaves an APB access in progress to end as set out above.

Test
----

In functional operation ``scan_en`` and ``test_mode`` are 0. With
``test_mode`` = 1 and ``scan_en`` = 0 the block works as in functional
operation, except that each reset acts on its domain without the delay of
its synchronisation. With S, R, pS and pR as under Reset:

* A request can still be accepted, and a response delivered, at edge S,
  and that request is dropped. ``core_req_ready``, ``host_req_ready``,
  ``core_rsp_valid`` and ``host_rsp_valid`` are low from edge S+1 to edge
  R, and a request can be accepted from edge R+1.
* An access can still end at ``pclk`` edge pS. From edge pS no access is
  taken, and ``apb_pready`` is low from edge pS+1 to edge pR. An access
  whose ``apb_psel`` rises after edge pR is served.

With ``scan_en`` = 1 the function of the block is free, and every flip-flop
of a chain shifts from ``scan_in`` towards ``scan_out`` on each rising edge
of its clock, with both clocks at 10 ns. The order of the flip-flops in each
chain is given by the flow and listed with the netlist.
