final-14 and pD: the first routed databases of the current flow
================================================================

Both runs route the same global route of the flow of commit 89dda4b to the sign-off command.
final-14 is ``make signoff`` of that commit from a clean clone, with a detailed route cut short to fit the time available and the flow's antenna round after it.
pD is a probe that routes the same global route for more passes without the antenna round.
pD's database is the first of the current flow with sign-off figures, and its timing passes in both modes at every corner.

.. figure:: pD_layout.png
   :alt: pD's routed layout, cells and macros, made by make images from its 6_final.odb and scaled to 800 px

Runs
----

final-14 ran ``make signoff NUM_CORES=8`` on 8 pinned cores (``taskset -c 0-7``) in ``/work/main`` at commit 89dda4b with an empty ``build/``, started 05:03 UTC on 2026-12-26.
It was stopped once its global route had ended (05:56) and started again with ``DETAILED_ROUTE_END_ITERATION=10 DPR_ECO_ROUTE_END_ITERATION=4`` on the command line, so that the stages up to the global route were kept and the run could reach sign-off in the time available.
The flow's own limits are 50 passes and 12 passes.

pD took probe pH3's build folder (final-13's placement, the tree step and global route of commit a9036fd at 3 threads), marked its stages as current for commit 89dda4b, and ran ``make signoff NUM_CORES=7 DETAILED_ROUTE_END_ITERATION=14 DPR_ANTENNA_ROUNDS=0`` on cores 8 to 14 from 05:12 UTC.
Its global route gives final-14's figures to the picosecond: no overflow, antenna faults on 473 nets before the jumpers and 79 after 1,078 diodes, setup -0.058 ns and hold +0.130 ns after the antenna repair.
It is still a probe, since its stages before the detailed route were not built by one commit.

Detailed route
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - violations after each pass
   * - final-14
     - 51,821, 37,776, 35,349, 13,209, 6,069, 3,931, 2,960, 2,325, 1,760, 1,403, 909 (pass 10, 08:33 UTC)
   * - pD
     - 51,974, 38,159, 35,715, 12,649, 5,723, 3,347, 2,486, 1,837, 1,643, 1,283, 582, 369, 240, 196, 161 (pass 14, 08:34 UTC)
   * - final-12
     - 52,050, 37,138, 35,529, 13,620, 6,911, 4,097, 2,795, 2,300, 1,652, 1,470, 919, 716, 633, 422, 334 (pass 14 of the run stopped at pass 19)

Passes 0 to 3 took 18 to 28 minutes each, passes 4 to 6 about 10 and the later ones 3 to 11.
The violations that stay lie in a few spots, as in final-12: near (1,120, 980) um, where the cells with unit names on pD are ``u_predictor``'s (most carry synthesis names), and at the channel mouth between ``u_surface`` and ``u_window_b`` near (1,460, 540) um, among ``u_warp``'s cells.

final-14's antenna round (``flow/eco.tcl``, one round with every other cell locked) found 177 nets over the rule, put in 572 diodes, and its detailed route then gave 14,788, 6,559, 6,143, 4,225 and 3,288 violations over its 5 passes, from the 909 it started with.
It left 48 nets over the antenna rule at sign-off, against pD's 174 without the round.
So the round trades antenna faults for a detailed route that does not converge within its passes, as on release-3 (1,230 diodes, 1,108 violations after 12 passes), and the flow now leaves it out (``DPR_ANTENNA_ROUNDS`` 0 in ``flow/route.mk``).

Sign-off of pD
--------------

``signoff run signoff/dpr.toml`` inside pD's ``make signoff``::

    SIGNOFF FAIL dpr (not signed off): 23 passed; failed: drc, record; open: routing, antenna, lvs, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - class
     - pD
     - final-9 (last routed run)
   * - slack
     - pass in both modes at ss, tt and ff: setup +0.027 ns (``u_bank0_lo`` read data to ``u_sequencer.dwell_x[0]``), hold +0.121 ns (ff), removal +0.149 ns (ff)
     - pass: setup +0.036 ns, hold +0.126 ns
   * - routing and LVS
     - 161 violations left by the pass limit (54 shorts at sign-off), 9 shorts in LVS
     - 1 met1 short
   * - DRC
     - 34 markers at those spots (m1.2 22, m1.7 4, m2.2 8); fill in the GDS
     - clean
   * - antenna
     - 174 nets
     - 206 nets
   * - clocks
     - 26 of 28 items pass; clock slew at tt over 150 ps at 3 of 7,645 pins (worst 207.5 ps at ``u_regs.u_shadow_reset_sync.sync_meta``), in both modes
     - 74 pins, worst 417 ps
   * - electrical
     - 231 slew pins over 0.75 ns at ss (worst ``u_surface.u_macro/din0[6]`` 1.036 ns), 3 SRAM read-data pins over capacitance at ss and tt
     - 657 slew pins (worst 1.25 ns), 4 capacitance pins
   * - IR drop, power
     - 0.18% on VDD and VSS; 77.1 mW on the workload at tt, of which 65.7 mW in the macros
     - pass
   * - record
     - ``excepted_endpoints`` 2,575 against 2,579 recorded from final-9; ``runs/signoff.csv`` was not written again from pD
     - pass

The project checks and the hand-off on pD's database: SCAN SHIFT PASS (all eight chains, 0 errors), XSIM PASS, HOLD BUFFERS PASS (297 cells, 0.56% of standard-cell area), POWER RATIO PASS (idle over sustained 13.4% at tt and 15.0% at ss against 15%, the clock tree 82.6% of idle power at tt), ``check_floorplan`` PASS, ``make handoff`` PASS (every view written; the top-level load test passes at ss and ff in both modes, ``scan_out`` hold at the top +0.043 ns at ff, and its moved-pin case fails as it must), and ``scripts/clock_report.tcl`` PASS at ff and FAIL at ss:

.. code-block:: text

   clock     flops insertion   limit   first    mean    last    skew   limit  result
   clk_dac    6871     3.654    3.50   2.966   3.146   3.480   0.514    0.60    FAIL
   clk_adc      52     2.191    3.50   1.800   1.856   2.087   0.287    0.60    pass
   clk_pat     157     1.510    3.50   1.290   1.402   1.438   0.148    0.60    pass
   clk_reg     565     2.515    3.50   2.102   2.235   2.396   0.293    0.60    pass
   window_write  clk_adc  u_window_a.u_macro/clk0   0.00   -0.304  -0.304    FAIL
   window_write  clk_adc  u_window_b.u_macro/clk0   0.00   -0.345  -0.345    FAIL

Every read port stands within 0.17 ns of its offset at ss.
The read-data hold windows pass at ss and ff; the thinnest are ``u_template``'s ``dout1`` at ss (0.030 ns, captured by ``u_correlator.template_data[5]`` 1.17 ns after the macro clock), ``u_window_a`` (0.166 ns) and ``u_window_b`` (0.175 ns).
The signoff command's own clock items pass for latency (3.221 ns mean at ss) and skew, while the project's report fails clk_dac's latest derated arrival (3.654 ns, final-9 3.519 ns).
The clk_adc write ports of both windows came out 0.30 to 0.35 ns early after routing, where the tree step had put ``u_window_a``'s at 0.115 ns early.

Sign-off of final-14
--------------------

``signoff run signoff/dpr.toml`` inside final-14's ``make signoff``::

    SIGNOFF FAIL dpr (not signed off): 23 passed; failed: drc, record; open: routing, antenna, lvs, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Its timing passes in both modes at every corner too (setup +0.006 ns, ``u_bank0_lo`` read data to ``u_sequencer.dwell_x[6]``; hold +0.119 ns at ff), with 48 antenna nets, 2,261 router violations and 89 LVS shorts, 497 DRC markers (m1.2 304, m2.2 129 and others), 249 slew pins at ss and 4 capacitance pins, and the same 3 clock pins over 150 ps at tt (208.2 ps).
Its project checks: SCAN SHIFT PASS, XSIM PASS, HOLD BUFFERS PASS (0.55%), ``check_floorplan`` PASS, ``scripts/clock_report.tcl`` PASS at ff and FAIL at ss (clk_dac insertion 3.674 ns; the clk_adc write ports of the windows 0.255 and 0.328 ns early), and POWER RATIO FAIL at ss, 15.1% against 15.0% (13.5% at tt).
Its ``make handoff`` passed, with the top-level load test's ``scan_out`` hold at +0.062 ns at ff.

What is open
------------

- The detailed route must run to its end: pD stood at 161 violations after 15 passes in 3 h 21 min, and final-12 at 102 after 19. A clean ``make signoff`` reaches its detailed route about 55 minutes in, so the full route must be started first thing, with nothing else waiting on its results.
- Antennas: the global route's repair leaves 79 nets and the detailed route raises them to 174. A ratio margin on the global route's repair is the next step, judged by the antenna faults of a detailed route.
- clk_dac insertion (3.654 ns) and the clk_adc write ports (0.30 to 0.35 ns early) at ss, and 3 register clock pins over 150 ps at tt.
- Idle over sustained power stands at the limit at ss (15.0% on pD, 15.1% on final-14), with the clock tree 83% of idle power at tt.
- 231 slew pins at ss, the worst at SRAM inputs (``u_surface`` address and data, 1.01 to 1.04 ns).
