release-3: the release run
==========================

``make signoff`` on a clean clone of commit 42f7dd0 with an empty ``build/``, at the pinned 8 threads and on eight pinned cores (``taskset -c 0-7``), started at 10:23:25 UTC on 2026-12-25, 57 minutes into a session, with no other flow process running at its start.
The flow is release-1's (ring floorplan, designed clock trees, north port band, no repair round on the detailed route, one antenna round with every other cell locked) with two changes:

- the west pins kept off window A's side (commit ff277a7), so that every port register can stand within 100 um of its pin;
- detailed routing stops after 36 passes, and each repair's detailed route after 12 (``DETAILED_ROUTE_END_ITERATION``, ``DPR_ECO_ROUTE_END_ITERATION`` in ``flow/route.mk``), so that the stage writes its database within a session whatever is left; release-1's stood at 27 violations from pass 43 to 50 and wrote nothing.

Two earlier starts in the same session did not become the release run:

- release-2 (commit 34672d2, 09:49:24 UTC) had the met1 global-route adjustment at 0.35 instead of 0.2, chosen on release-1's clocked database (``routability.rst``, grt-adjust); on the current flow's placement its global route ended with 32 overflow after 60 iterations, and the stage stopped at 10:07;
- a start on commit af0ca9c (10:21:41) was stopped two minutes in, during synthesis, to add the pass limit.

Other work on the machine while release-3 ran, on the other seven cores and outside its build folder: two 4-thread global-route probes that were ending as it started (one was stopped at 10:22), 4- and 3-thread clock-tree probes (``clock-tree.rst``), single-thread clock reports, and one run of ``.ci/run`` (7 cores).
At a pinned thread count and core set the flow's results do not depend on that load; its run times may.
The global placements of release-2 and release-3 have different database hashes (``3_3_place_gp.odb``), while every figure read later (the tree step's clock report, the global route's demand per layer) came out the same; release-2 was pinned to eight cores in the middle of its global placement. The cause of the hash difference was not looked into.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - stage
     - ended (UTC)
     - figures
   * - synthesis, floorplan and placement
     - 10:32
     - 51,214 cells (frozen RTL)
   * - clock trees
     - 10:36
     - clk_dac insertion 3.593 ns (limit 3.5) and skew 0.370 ns; ``u_window_a``'s write port 0.208 ns before its offset (tolerance 0.2 ns); below
   * - global route and its repairs
     - 10:42
     - no overflow after 17 iterations, 3.18 m of wire, demand per layer the same as the global route of release-2's clocked database with these adjustments (``routability.rst``); setup +0.02 ns, 45 slew misses, 124 repair buffers, 56 hold buffers, 457 nets over an antenna rule
   * - detailed route
     - running
     - 51,950 violations after pass 0, 1,970 after pass 9, 44 after pass 24 (2 h 9 min); release-1 had 151 after pass 24 (2 h 58 min)

Clock trees
-----------

``scripts/clock_report.tcl`` on release-3's clocked database (ss, placement parasitics)::

    clock     flops insertion   limit   first    mean    last    skew   limit  result
    clk_dac    6871     3.593    3.50   3.052   3.270   3.422   0.370    0.60    FAIL
    clk_adc      52     1.906    3.50   1.434   1.640   1.815   0.381    0.60    pass
    clk_pat     157     1.690    3.50   1.467   1.495   1.610   0.143    0.60    pass
    clk_reg     565     2.433    3.50   2.048   2.239   2.317   0.270    0.60    pass
    window_write           clk_adc  u_window_a.u_macro/clk0         0.00   -0.208  -0.208    FAIL

The latest register is behind ``u_correlator.u_gate.u_cell_r5``, a clone of 261 registers wrapped round window A's north-east corner (``clock-tree.rst``); clk_dac's free registers fell into two groups of 36 and 43 on this placement, so the single free buffer that gave release-1's latest arrival did not recur.
The side cut of wrapped groups passed every figure of this report on the same placement (final-6, ``final-6.rst``) but is not part of release-3.
The read-data hold windows are 0.341 ns or more at ss.
