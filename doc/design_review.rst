Design review
=============

The plan was reviewed once before any design work, from the requirements
and the plan alone, in three passes over concrete cases: ordinary
operation; limits, errors and mode changes; and the budgets. Each fault
below was shown with a failing case and has been fixed in the plan. The last column names the
testbench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Tile t sends to tile t+1 in every cycle. A response slot is held for
       five cycles from the grant until the response leaves the cluster
       crossbar, so four slots per target allow four grants in five cycles,
       6.4 requests per cycle in all.
     - high
     - The response buffer and reservation counter per target have six
       entries, the loop plus one.
     - ``remote`` (``remote_requests_per_cycle``, goal 8)
   * - With a single ``init`` register, back-to-back remote issue needs the
       cluster grant to pass the remote-out arbiter and pop a core port 130
       um away in the same cycle. Reloading only when empty gives one request
       every two cycles, four per cycle in all. The host port register has
       the same form.
     - high
     - ``init`` and the host port register are two-entry skid buffers with
       registered ready; the grant pops only their head.
     - ``remote``; placed timing of the crossbar span
   * - A mapping held in both domains is lost on ``rst_n`` alone while APB
       still reads the old values (``REGION_SIZE`` = 3, ``MAPPING`` = 1, a
       load of 0x280 from core 9 then reaches tile 2 row 1 instead of tile 1
       row 2). An APB write during ``rst_n`` waits for an acknowledge that
       never comes.
     - high
     - The registers are held once, in the ``clk`` domain, behind a
       four-phase handshake. During a ``clk`` reset an APB access ends with
       ``PSLVERR`` and no effect. ``rst_n`` returns the mapping to its reset
       value; ``presetn`` leaves it alone.
     - ``reset_clk``, ``reset_apb``
   * - The kit's simulation model of the SRAM ORs each write into the old
       word. A store of 0x000000FF followed by a byte store of 0x00 to byte 0
       writes the merged word 0, but the model keeps 0xFF, so a correct RTL
       fails a self-checking testbench.
     - high
     - The project's own model of ``fakeram7_256x32`` overwrites, returns X
       when ``ce_in`` is low, and is named as the macro's model for sign-off
       and every simulation.
     - ``subword``; every run on RTL and netlists
   * - Core 0 has eight remote loads open, then streams local loads. Its
       response register carries a local response in every cycle, so the
       remote responses never leave and all eight credits stay held, which
       stops the whole tile's remote traffic.
     - medium
     - While a remote response for core c waits in the tile, c's next local
       requests are held back from the bank arbiters. The remote response
       buffer is read per core.
     - ``pressure`` (asserts the wait bound of the interface page)
   * - A flip-flop behind a clock gate powers up X, so the gate's enable is
       X, the gated clock toggles between 0 and X, and the flip-flop never
       takes its reset. ``core_req_ready`` stays X after reset in four-state
       simulation.
     - medium
     - The local reset forces every clock gate's enable on.
     - Four-state simulation after reset (no control output unknown)
   * - A static drop split of 1.0% in the tile and 2.0% at the top is the
       wrong way round: at 1.4 to 1.9 W/mm2 a top grid with sparse feed
       points reads 1.3 to 2.7%, against 0.2% inside a block.
     - medium
     - The limit is shared as 0.5% in the tile and 2.5% at the top. The top
       is fed at bump points about 50 um apart, and a grid-only drop run at
       the top comes before routing.
     - Sign-off drop at both levels; ``make top-grid-drop`` on the placed
       top before routing
   * - Consecutive byte stores to one word from one core reach half the
       local rate, because each holds its bank for two cycles.
     - medium
     - No change to the design. The interface states that 64 requests per
       cycle hold for loads and full-word stores, and that a sub-word store
       holds its bank for two cycles.
     - ``workload`` (loads and full-word stores); ``subword`` measures the
       sub-word rate
   * - Tiles 1 and 2 both send to tile 5. The loser blocks the requests
       behind it that go to idle targets, and one queue per input on an 8 by
       8 crossbar saturates near 0.62 per input, about 5 requests per cycle
       under uniform random targets.
     - medium
     - No change to the design. The rate of 8 per cycle is defined on a
       permutation of target tiles; the uniform rate is measured and stated.
     - ``remote`` (prints both rates)

The review also worked through these cases and found them sound: the
remap is a bijection for every region size and with the mapping off; the
steering and host path agree with it; local latency is 4 and remote latency
8 cycles; 8 tile credits cover the 7-cycle remote loop; responses never
collide; the read-modify-write needs no forwarding; each port's order to one
address is kept; the request and response networks cannot deadlock; and the
tile area, outline ratio, pin counts, wiring over the SRAM rows and along
the spine, channel fill, the one-cycle block crossing (about 720 to 875 ps),
port input paths and an insertion delay of 470 to 570 ps against 590.

A second review of the plan, again from the requirements and the plan alone,
found one more case. It held for the plan, whose handshake did not say when
the ``clk`` side may serve again after a reset, and the testbench found it in
the design as well, in a neighbouring phase. The specification now states
the outcome (Reset in the interface page). Simulation at the block's ports
later found the second short reset of the first row and the case of test
mode in the second.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The ``clk`` domain is in reset from 0 to 15 ns while a ``MAPPING``
       write raises its request at 2 ns, before the ``pclk`` side can see
       the reset. The access ends with ``PSLVERR`` at 22 ns, but the ``clk``
       side, up again at 15 ns, still sees the request and writes the
       mapping, so software is told "no effect" while addresses now reach
       other words. Long resets hide it, since the request falls before the
       reset ends. Waiting for the request to fall is not enough, because a
       reset of 4 ``clk`` cycles between two ``pclk`` edges lets the ``pclk``
       side start a write before it sees the reset. Waiting for the ``pclk``
       side to echo a down state is not enough either. A second short reset
       inside the echo's round trip finds the echo still low from the first
       one, so the ``clk`` side serves again at once and applies a write
       that the ``pclk`` side then ends with ``PSLVERR``.
     - high
     - The ``clk`` side keeps a generation bit, held at the complement of
       the ``pclk`` side's echo while the domain is in reset, so each reset
       leaves it different from the echo. The ``pclk`` side updates its echo
       only with no request open, raises a request only while the echo
       equals the generation it sees, and ends an open access with
       ``PSLVERR`` when that generation changes. The ``clk`` side serves only
       while the echo it sees equals its generation, so any access that it
       applies after a reset was taken after the ``pclk`` side had seen that
       reset and ends without error.
     - ``reset_clk`` (the sweep of short ``clk`` resets); ``apb_rereset``, a
       second short ``clk`` reset at every spacing from 0 to 24 ``clk``
       cycles after the first, with an access open across it and a write
       right behind it, and a ``presetn`` variant; a planted fault that
       brings back the early re-arm, which the bench must fail
   * - With ``test_mode`` = 1 the ports' ready stays high through a ``clk``
       reset, and requests taken then are never answered.
     - high
     - In the ``clk`` domain, test mode bypasses only the synchroniser and
       the distribution register at the top. The local reset registers of
       the tiles and of the top's own logic stay in both modes, and
       ``port_open``, one register ahead of them, is the incoming reset in
       both, so ready and valid fall on the edge on which the logic enters
       reset and rise on the edge on which it leaves.
     - ``test_reset``; a planted fault that forces ``port_open`` high in
       test mode

Release 1.3 clock gating
------------------------

The clock gating of release 1.3 (Clock gating of release 1.3, in the plan)
was reviewed before the RTL was changed, from the requirements, the plan
and the interface page alone. The review worked a gated register that
loads in the cycle its enable rises, a reset in mid-traffic and the first
access after it, scan shift through the new gates, the arbiters' pointers
with and without requests, the port outputs behind new gates, each
enable's timing, and the power figures. Function held in every case; the
faults below concern timing, the estimates and the tree.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 28

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Cores 2 and 5 of a tile both want bank 7, and core 2 has a new
       request accepted at the same edge. The spare gate's enable
       ``head_valid_q & !out_ready`` waits for bank 7's grant, which is
       computed in the cycle that sets the clock period, while the gate's
       edge leads its 57 registers by the gate and a leaf. A late enable
       leaves the spare with an old request. The first return stage (on
       ``granted``) and the merge registers (on ``access_merge``) had the
       same kind of enable.
     - medium
     - No enable passes through an arbiter. The spare gate opens unless
       the head's request is alone on a free bank (``out_sure``), the merge
       gate on a sub-word store among the bank's requests
       (``merge_offered``), the first return stage on the requester's
       request (``offered``). All come from registers through the bank
       decode.
     - Sign-off setup of the new tile at SS, which times every gate
       enable; ``contention``, ``subword`` and the random runs
   * - The plan's power rows did not follow from a stated basis: at 1.0 uW
       a register, the merge row could not reach 0.68 mW, and the output
       row's 0.26 looked like the change of duty. The 1 mW of the leaves
       was measured at full activity, and the target was given as a
       saving from release 1.2 without its reference.
     - medium
     - Each row now states its basis, the registers' measured power in the
       release 1.1 run times the share of their clocked cycles that the
       gate removes. The leaves and the tree below closed gates have their
       own estimate, and the target is stated against release 1.1.
     - Sign-off power of the new tile and block at the bench ``workload``
       (goals ``logic_power_mw`` and ``power_mw``)
   * - Leaves of about 15 sinks cannot serve gates with 32 to 80
       registers without a level of leaves below the gate, against the
       plan's "little or no buffering below its gate", and leaf nets route
       below M4, so estimating every clock wire on M5 understates them.
     - low
     - The plan says which gates drive their registers directly and which
       through one leaf level, and that leaf delay is judged on extracted
       wires after routing, with the tile's latest arrival held near
       release 1.0's 251 ps.
     - Tree report of the new tile's clock stage and routed timing;
       sign-off's insertion delay and skew across the block
