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
