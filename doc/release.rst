Release 1.0
===========

Release 1.0 of ``l1_cluster`` is commit ``4a9c3f8``, tagged ``v1.0``. It was
built from a clean checkout of that commit by ``make signoff`` in run ``s24``,
which ended SIGNOFF PASS at both levels with every check of the project
passing, and the sign-off command's release run (``--release``) passed at
both levels on the same layouts in run ``s25``. Later commits add only the
records of these runs and correct two figures of the integration notes that
came from a trial build (``runs/clean_signoff.rst``).

Contents
--------

The release is the repository at that commit. It builds these views of
both levels from its own sources and the installed tools:

.. list-table::
   :header-rows: 1

   * - View
     - Make target
   * - GDS, netlist with scan chains
     - ``make tile top``
   * - LEF abstracts, Liberty at SS, TT and FF, SPEF, plain SDC per mode and
       corner, rule-check reports
     - ``make views``
   * - All of the above with both sign-off runs and the project's own checks
     - ``make signoff``

The integration notes describe each file and the figures a chip team needs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Block
   * - Worst setup slack, SS (sign-off)
     - +4.7 ps
     - +7.2 ps
   * - Worst hold slack, SS and FF (sign-off)
     - +9.0 ps
     - +7.5 ps
   * - Flat setup and hold across both levels
     - (in the block's figure)
     - +8.0 ps and +6.1 ps
   * - Latest clock arrival and skew, SS (limits 590 and 100 ps)
     - (in the block's figure)
     - 583.1 ps and 64.3 ps
   * - Static drop (limits 0.5% and 2.5%)
     - 0.37%
     - 0.81%
   * - Power at TT, functional workload
     - 37.3 mW
     - 304.2 mW
   * - Design rule violations
     - 0
     - 0
   * - Mutants caught, line and branch coverage
     - 29 of 30, 100%, 95.6%
     - 29 of 30, 99.5%, 97.5%

Known limitations
-----------------

Thin margins
  Setup closes with 4.7 ps at the tile and 7.2 ps at the block, out of a
  1176 ps period, and the flat check of both levels keeps 8.0 ps. Hold
  keeps 7.5 ps at the block and 6.1 ps flat at FF. The latest clock arrival
  is 583.1 ps against 590. A change of the clock tree, the parasitics or the
  tile views can use up any of these, so each needs the whole sign-off run
  again.

Estimates
  The SRAM macro has a typical-only Liberty view and no layout. Setup and
  hold at SS and FF on paths through a bank, the timing views of both
  levels, the SRAM's share of power and drop, and every layout check inside
  the SRAM are estimates (timing page, Figures that are estimates).

Mutant survivors
  Sign-off's mutant runs leave one survivor of 20 at each level, and four
  across both draws, listed in ``runs/mutants.rst``. Three sit in entries 5
  and 6 of the remote response buffer, which no run writes: a buffered
  response waits at most three cycles, so at most three entries are valid
  and only entries 0 to 3 are used. That is an argument, not a proof;
  ``make rsp-bound`` checks the bound over every bench run. The fourth makes
  the APB block's ``clk`` side acknowledge while not armed, which changes
  only when ``apb_pready`` rises in one narrow case that the specification
  does not bound. None is claimed equivalent.

Lock outside the project folder
  The sign-off command compares the locked limits only where the project
  folder's lock is present, so its ``lock`` check reads N/A in other
  checkouts, the clean-checkout runs among them.
