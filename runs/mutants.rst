Mutant survivors after the new checks
=====================================

The whole runs ``s19`` and ``s20`` catch 29 of 30 mutants at each level (tile
19 of 20 in control logic, the block 19 of 20), above the limit of 85%. The
checks added to the testbench for this (round-robin order in ``contention``,
the remote response wait bound with full buffers in ``pressure``, a row and
data march in ``remote``, short ``clk`` resets against APB in ``reset_clk``)
caught every survivor of ``s6`` and ``s7`` that fell in a reachable state.
These survive:

.. list-table::
   :header-rows: 1

   * - Level and mutant
     - What it changes
     - Why no run sees it
   * - tile 2 and 108, block 24
     - in the remote response buffer, the clearing of the age bits of
       entries 5 and 6 when slot 3 or 4 is written, and the owner match of
       entry 5
     - An entry lives at most 3 cycles, since its core's local requests are
       held back from the cycle after it is written, so at most 3 entries
       are valid at a write and the lowest free slot is at most 3. This is
       an argument, not a proof, so these stay survivors. ``make rsp-bound``
       now checks the bound in all twelve runs with a monitor in each
       buffer (at most 3 entries valid, none above entry 3 used), and fails
       when the hold-back acts a cycle late (``make rsp-bound-bad``). It
       shows that the entries stay unused, which leaves the mutants unseen.
   * - block 95
     - the ``clk`` side of the APB block acknowledges while it is not armed
     - The pclk side always sees the ``clk`` side down no later than it sees
       such an acknowledge, so the only effect at the ports is ``apb_pready``
       one cycle later for an access that arrives exactly when the pclk side
       learns that the domain is up again, which the specification does not
       bound. 1,469 APB accesses of the sweep matched the unmutated design.
       Not proven equivalent.

Mutants of release 1.1
======================

Sign-off draws its mutants from the patched design of release 1.1 and runs
them against the patched testbench. Run ``e1`` catches 29 of 30 (18 of 20 in
control logic). Mutants 24 and 95 survive as in release 1.0, for the reasons
given above (95 now stands at line 196 of the patched APB block). A third
survives:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why no run sees it
   * - block 94
     - tile 0's remote-out arbiter moves its round-robin pointer in a cycle
       without requests as well, which returns it to the lowest requester
       after every idle cycle
     - The order in which a tile's cores send their remote requests is free
       in the specification, and the mutant only changes that order after
       an idle cycle; no request waits longer than the next grant. In
       release 1.0, ``reset_clk`` caught it only through a fault of the
       testbench's own ID bookkeeping: after a ``clk`` reset it handed out
       an ID that was still open ("bench reused open ID 15" in the run of
       mutant 94 in ``s24``). The patched testbench fixes that fault, so
       the catch of release 1.0 is withdrawn: the block's draw of ``s24``
       caught 28 of 30 by its checks, not 29. No test of the ports can
       catch the mutant without a rule on that order, so it stays a
       survivor.

Mutants of release 1.3
======================

Sign-off draws its mutants from the patched design of release 1.3 (the
clock gates of ``eco/gating/`` on top of release 1.1's change) and runs
them against the locked testbench. Run ``m1`` (``signoff run
signoff/l1_cluster_gated.toml --only lock,design,bench,mutants``, 739 s for
the mutants) caught 29 of 30 mutants of the whole design (96.7%) and 18 of
20 of its control logic (90%), against limits of 85% and 70%. Sign-off
proved one more mutant of the whole design equivalent and drew another in
its place: mutant 3 holds the enable of a core port's spare-entry gate at 1,
so the gate passes every clock edge, and in the edges that it added the
entry's own enables keep its registers as they are. One mutant of the control logic
(94, the remote-out arbiter's pointer, as in release 1.1) was set aside by
sign-off's rule and redrawn. Three mutants survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why no run sees it
   * - all 25
     - in tile 7's remote response buffer, the owner match of entry 5
       compares with core 2 in place of core 3
     - The same line and entry as the tile's mutant 108 of release 1.0:
       no entry above 3 is ever written (``make rsp-bound`` checks the
       bound in all twelve runs), so entry 5 is never valid and its owner
       never read. An argument backed by that monitor, not a proof.
   * - control 95
     - the enable of the response-register gate of core 1 in tile 3's
       response merge held at 1
     - A new enable of release 1.3 that only wastes power: the gated
       registers then take their clock in every cycle, and their own
       enables keep their values where the gate would have stopped the
       clock. The function at the ports is that of the unmutated design by
       construction, so it survives by nature; power is judged by the
       ``power`` check, not by the bench.
   * - control 96
     - the ``clk`` side of the APB block acknowledges while it is not
       armed
     - Mutant 95 of release 1.0, at line 196 of the patched APB block, for
       the reason given there.

Mutants of release 1.4
======================

Sign-off draws the mutants of release 1.4 from the repaired RTL and runs
them against the bench with the two new tests, in ``rs1`` (the tile's
configuration) and ``rs2`` (the block's). Each caught 29 of 30 mutants of
the whole design (96.7%) and 19 of 20 of its control logic (95%), against
limits of 85% and 70%. Mutant 96 of release 1.3, the APB block's
acknowledge while it is not armed, is no longer drawn: that line changed.
Four mutants survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why no run sees it
   * - block, all 26
     - in tile 7's remote response buffer, the owner match of entry 5
       compares with core 2 in place of core 3
     - As mutant 25 of release 1.3: no entry above 3 is ever written
       (``make rsp-bound``), so entry 5 is never valid.
   * - block, control 95
     - the enable of the response-register gate of core 1 in tile 3's
       response merge held at 1
     - As in release 1.3: it only wastes power.
   * - tile, all 2
     - in the remote response buffer, the age of entries written while
       slot 4 is written is no longer cleared
     - Slot 4 is never written, by the same bound.
   * - tile, control 113
     - in bank 11's merge gate enable, requester 4's request is inverted
     - The gate of bank 11's read-modify-write registers then opens when
       requester 4 makes a sub-word store to another bank, which only
       wastes power, and may stay shut when it makes one to bank 11 while
       no other requester of that bank does. No run makes that store in
       a cycle in which it matters, so the bench does not see it. A
       sub-word store from each requester to each bank of a tile, checked
       by a load of the same word, would catch it; that test is not
       written yet, and the mutant is a listed weakness of the bench.
