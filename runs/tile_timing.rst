Tile timing from the tree to the change round
=============================================

Runs ``t5`` to ``t8`` in the run list, where ``t8`` is ``t7`` with the clock
trunks held to their layers. Slacks are at the slow corner (SS) for setup and
at either corner for hold, with the functional constraints.

Hold repair took back setup
---------------------------

In ``t5`` the repair on the global routes brought setup from -144 ps to
-39 ps, and the hold repair that followed it (827 buffers, 397 cells sized)
ended at -99.9 ps. The router's log says that hold repair took setup slack
that a later setup repair has to win back (``tools/logs/tile_runs.txt``).
The worst path then ran from a port register through the bank arbiter to an
SRAM data pin, with an ``AND3x1`` driving 23.7 fF (slew 306 ps). Every repair
stage now ends with a second setup pass after the hold repair. We stopped
``t5`` at global route.

The crossbar ports
------------------

What the change round of ``t8`` left was on the tile's crossbar inputs:

.. code-block:: text

   Startpoint: tgt_req_valid (input port clocked by clk)
   Endpoint: u_tgt.head_q[46]$_DFFE_PP_
   -40.5   slack (VIOLATED)
   Startpoint: tgt_req_addr[2] (input port clocked by clk)
   Endpoint: u_tgt.spare_q[49]$_DFFE_PP_
   Corner: FF
   -0.1   slack (VIOLATED)

These inputs had 150 ps of the tile (200 ps for valid and ready) and a
``-min`` of 0. Both budgets count from the mean register arrival, with the
5% derates on the clock paths of the reference register and of the capture
register and no common path credited between them, which costs about 26 ps
at SS on a tree of 256 ps. With 35 ps of setup uncertainty and 26 ps of
library setup, a plain port-to-register path has about 60 ps at SS. Its hold
at FF needs about 40 ps (8 ps uncertainty, the 5 ps margin, 15 ps of derates
and the library hold), which is 65 ps at SS, since the slow cells take about
1.65 times as long. The window was empty, so the repairs traded one for the
other. The same held for ``init_rsp_*`` into the response merge (hold
-45 ps before repair).

The constraints now give these inputs an earliest arrival of 60 ps. In
``t9`` every crossbar input met setup and hold, setup TNS fell from
-3,242 ps to -114 ps, and the tile needed far fewer hold buffers.

What is left
------------

In ``t9`` every register-to-register path and every SRAM pin met setup (the
worst by 45 ps) and hold met by 7.9 ps. Two port groups missed:

- the outputs that the tile's reset register gates (``tgt_rsp_valid``,
  ``init_req_valid``, ``tgt_req_ready``), by 30 to 35 ps. Each has 150 ps of
  the tile for the register (54 ps), an ``OR2``, an ``AOI21`` and two
  buffers, and the derates take 26 ps of it;
- ``cfg_region_size[0]`` into ``region_size_q[0]``, by 15 ps of its 200 ps.

The reference register for the port budgets was also chosen before the
wires were known in each stage: the constraints were read before the
parasitics, so it sat 11 ps below the mean of the extracted tree. The stages
now read the constraints again once the parasitics are in, as sign-off does.
In ``t10`` the reset-gated outputs then missed by 23 to 28 ps, the enable of
the ``tgt`` clock gate (from ``tgt_req_valid``) by 7 ps and two bits of the
remote response buffer (from ``init_rsp_rdata``) by 1 ps. Everything inside
the tile met setup by 71 ps or more, and hold met by 8 ps.

The reset-gated outputs need either a registered output (the gating moved
ahead of a register) or more of the crossbar budget; the layout cannot find
30 ps on a path of one register, two gates and two buffers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - ``t5``
     - global route, after repair
     - -99.9
     - -3,979
     - -14.2 before repair
   * - ``t6``
     - global route, after repair
     - -75.4
     - -3,831
     - 1.5
   * - ``t7``
     - routed, extracted
     - -71.2
     - -9,011
     - -1.8
   * - ``t7``
     - change round, extracted
     - -34.0
     - -2,326
     - 0.2
   * - ``t8``
     - routed, extracted
     - -56.9
     - -5,433
     - -0.4
   * - ``t8``
     - change round, extracted
     - -40.5
     - -3,242
     - -0.1
   * - ``t9``
     - change round, extracted
     - -34.7
     - -114
     - 7.9
   * - ``t10``
     - change round, extracted
     - -27.8
     - -93
     - 8.0
