final-1: first pass to a routed database
========================================

This run took the frozen RTL (commit dc8db38, 402,901 um2 synthesized, 7,645 scan flops) through the ring floorplan, scan stitching, the clock tree with the skew schedule, global and detailed routing, fill and GDS.
It ran in five attempts, each restarted from the database of the last stage that was sound; the last one used the flow of commit c88eebc.

Placement and the tree (flow of commit 56e2ef5)::

    check_floorplan: start utilization      PASS  45.4% of the core less macros and halos, from synthesis
    check_floorplan: placed utilization     PASS  58.1%, at most 60%
    check_floorplan: macro orientation      PASS  every read port faces the central logic region
    cts_post: final u_bank1_hi.u_macro/clk1      offset -0.426 ns, error -0.026 ns
    [INFO RSZ-0032] Inserted 445 hold buffers.
        final |  ...  |   -0.056 |  ...  | u_sequencer.dwell_count\[8\]$_DFFE_PN0P_/D

The eight chains hold 1,374 or 1,375 clk_dac flops each, 52 of clk_adc, 157 of clk_pat and 565 of clk_reg.
After the tree, setup missed by 0.056 ns on one count-load endpoint at the slow corner with placement parasitics, and hold repair added 445 buffers with a 0.15 ns margin, shift paths included.

Global routing of the clocked database overflowed by 11,766 (met1 3,560, met2 6,044, met3 847, met4 1,315), against 5,928 for the probe of the placement without clock nets.
The overflow lies over the north row, where the count banks' write pins, the register pins and the template's host port reach the central region through the north channel and the gap before the template.

The first attempt did not end.
With overflow left, the router dropped the tree's non-default rules a few clock nets at a time and started its 30 overflow iterations again after each; after 178 iterations it was stopped.
``flow/route.tcl`` now takes the rules off all 96 nets before routing.
The second attempt then spent over 30 minutes in the incremental route that follows repair after global routing, and a copy of it without that repair stopped with::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

in the incremental route after power recovery, which does not take ``-allow_congestion`` from ``GLOBAL_ROUTE_ARGS``.
``flow/route.tcl`` now adds it to every incremental route's end.
A fourth copy inserted 1,419 antenna diodes and then stalled in the incremental route of the antenna repair.
The final attempt therefore skips the repairs after global routing, timing and antennas, and leaves what remains to an ECO on the routed database.
It stopped detailed routing after four passes (``DETAILED_ROUTE_END_ITERATION`` 3), since each pass took 5 to 8 minutes::

    [INFO DRT-0199]   Number of violations = 83135.    (pass 0)
    [INFO DRT-0199]   Number of violations = 60084.    (pass 1)
    [INFO DRT-0199]   Number of violations = 55481.    (pass 2)
    [INFO DRT-0199]   Number of violations = 29574.    (pass 3)

The first sign-off run stopped in every netlist check with::

    ERROR: Cannot add cell `\schedule_bank_read_0' because a signal with the same name was already created

because ``flow/cts_post.tcl`` gave each schedule buffer and its output net one name, which Verilog does not allow.
``flow/eco_names.tcl`` renamed the 16 nets on the routed database (names only, no wire or cell moved) and extracted it again, and ``flow/cts_post.tcl`` now names the nets apart.

Project checks on the renamed database:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - ss
     - ff
   * - clk_dac insertion, skew (limits 3.5, 0.6 ns)
     - 5.648, 1.457 ns
     - (information)
   * - clk_adc, clk_pat, clk_reg insertion
     - 2.156, 2.636, 3.005 ns
     -
   * - scheduled offsets, worst error (limit 0.2 ns)
     - -0.670 ns (surface ``clk0``)
     - -0.252 ns (information)
   * - R1 read-data window, worst port
     - -0.396 ns (surface ``dout1``)
     - +0.336 ns (surface ``dout1``)
   * - hold buffers (limit 8%)
     - 0.84%
     -
   * - scan shift, 8 chains of 1,374, 1,374, 1,374, 1,374, 1,375, 52, 157 and 565
     - SCAN SHIFT PASS
     -
   * - four-state simulation after reset
     - XSIM PASS
     -
   * - placed standard-cell utilization (logic cells)
     - 59.6%
     -

The clk_dac tree is the deepest: the sequencer and warp subtrees behind their gates end up to 1.5 ns apart, and the tree builder's delay matching adds stages, so the macro hangs built at the tree step (within 0.05 ns) drifted by up to 0.6 ns once routed.
At ff the offsets shrink and every read-data window holds.
``scripts/power_ratio.tcl`` stopped at once, because it models the clocks before the tree and refuses a database that holds one, so idle over sustained power was not measured on this database.

Sign-off on the renamed database, both modes (``signoff run signoff/dpr.toml -D results=build/flow/results/sky130hd/dpr/r3``):

::

    SIGNOFF FAIL dpr (not signed off): 21 passed; failed: routing, antenna, ir, drc, lvs, slack, clocks, electrical, record

Passed: lock, design, size, structure, placement, equiv (with scan held at 0), crossings, grid, parasitics, corners, exceptions, constrained, sdc, coverage, bench, macros, gatesim (24 runs on the synthesized and the final netlist), power (77.8 mW in the workload, 65.7 of it the macros' 5 mW each), mutants, rtl and goals.
The failures are those of an unfinished route: 16,585 router markers and 12,184 DRC markers, 619 antenna nets, 640 shorts in LVS, 1,945 slew and 176 capacitance misses at ss, and the setup and hold misses above.
The metal fill of the flow is missing from the GDS (datatype 28 on met1 to met5), which both DRC and LVS report.
``ir`` failed in this run only because ``signoff/dpr.power.toml`` still held the feed points of the trial outline; regenerated from ``6_final.odb`` by ``scripts/power_sources.tcl``, it passed alone with a static drop of 0.18% (3.3 mV), an estimate with the macros at 5 mW.
``record`` failed because the project had no row in ``runs/signoff.csv`` yet.
A second full run with ``--record`` wrote ``runs/signoff.csv`` from this database; with the new feed points ``ir`` passed there too, and it ended with 22 groups passed and the rest failing or open as listed in ``signoff/pending``.

Before-and-after figures of the floorplan change are in ``floorplan-ring.rst``; the next work is an ECO round on this database (repair design and timing with the extracted parasitics, antenna repair, detailed routing to the end) and a wider north channel.


