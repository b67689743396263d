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
     - 13:12
     - 51,950 violations after pass 0, 1,970 after pass 9, 44 after pass 24, 10 after pass 32 and 9 when the pass limit stopped it after pass 35 (about 2 h 25 min); release-1 had 151 after pass 24 (2 h 58 min) and 27 after pass 50
   * - ``flow/eco.tcl``: extracted timing
     - 13:13
     - setup -0.089 ns, hold +0.067 ns, 493 slew and capacitance misses (the flow's own count with OpenRCX parasitics, ss); no repair round (``DPR_ECO_ROUNDS`` 0)
   * - ``flow/eco.tcl``: antenna round
     - 14:46
     - 1,230 diodes with every other cell locked (one net already had diodes and could not be repaired, ``GRT-0243``); its detailed route began again at 26,369 violations and stood at 1,108 when its pass limit stopped it after pass 12 (1 h 33 min); 67 nets over an antenna rule by the flow's ``check_antennas`` (473 before)
   * - fill, final report, GDS
     - 14:49
     - ``6_final.odb`` and ``6_final.gds``
   * - name ECO, ``signoff run``, project checks, hand-off
     - 15:31
     - below; ``make signoff`` ended with ``signoff: FAIL`` (the sign-off verdict and the clock report at ss)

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

Detailed route and antennas
---------------------------

The pass limit bit at 9 violations: release-3's detailed route converged faster than release-1's on the same settings (44 against 151 at pass 24), and the last passes spent about 15 minutes between 10 and 9.
The antenna round then undid that: 1,230 diodes, each in a free site with the other cells locked, still meant rerouting every repaired net, and the detailed route that followed started from 26,369 violations, half of a first detailed route's.
So the antenna faults, 473 nets on the detailed route by the flow's ``check_antennas``, cost more routing than they are worth in one round at the end: the next runs need the diodes before detailed routing or far fewer of them.

``make eco-rounds`` on a copy
-----------------------------

``make eco-rounds`` (``flow/eco.sh`` with one timing round and no antenna round, 4 threads on cores 8 to 11) ran for the first time on a routed database: a copy of release-3's ``5_2_route_drt.odb``, taken when the stage wrote it.
Its round read the same figures as the stage (setup -0.089 ns, hold +0.067 ns, 493 rule misses, 473 antenna faults), then ``repair_design`` found 183 slew and 12 capacitance violations and resized 130 cells and inserted 24 buffers, ``repair_timing`` resized 3 cells for 4 setup endpoints and found no hold violation, and wires came off 447 nets, among them clk_dac's trunk (``ctree_clk_dac_pin_clock``, whose guides came to 3,229 um for a 1,927 um pin box).
Its detailed route then stopped at once with ``DRT-1010`` (unsupported non-orthogonal wire), 63 times on 62 nets that it had not touched, most of them at macro and port pins, for example ``net10504`` from (29.90, 198.75) to (28.98, 198.90) on met3 at bank0_lo's west edge.
The stage's own antenna round, in the session that wrote the routes, met no such error, so these wires come back non-orthogonal only after ``write_db`` and ``read_db`` (reasoned from the two runs, not traced in the tool).
``flow/eco.sh`` then failed as designed: it reported the round as not finished and left the detailed route as the result.
Every one of the 62 nets named in ``DRT-1010`` has an extended point in its wire (``dbWireDecoder``'s ``POINT_EXT``), and so do 1,002 nets of the detailed route in all.
A second try of the same round (a change to ``flow/eco_procs.tcl`` and ``flow/eco_round.tcl`` that was not committed) took the wires off all 1,002 such nets before the round's own 425: its detailed route then began at 337,379 violations, and it was stopped in its first pass.
So neither way works yet; the next tries are to take the wires off only the nets that the router names, or to write the round's database in the session that routed it.

release-3's detailed route to sign-off without the antenna round (release-3-drt)
---------------------------------------------------------------------------------

Since the antenna round undid the detailed route, release-3's ``5_2_route_drt.odb`` (the detailed route as the pass limit left it, before ``flow/eco.tcl``'s repairs) was taken on as a probe: copied into a build folder of its own as ``5_2_route.odb``, on a clean clone of commit 9106f19 (the flow of 42f7dd0), and run through ``make signoff`` (fill, GDS, the name ECO, ``signoff run``, the project checks and the hand-off) at 8 threads on cores 8 to 14, from 13:55 to 14:38 UTC.
It is not the release run, and its database is not the release's; it shows what the detailed route itself gives.
``signoff run signoff/dpr.toml``::

    SIGNOFF FAIL dpr (not signed off): 21 passed; failed: crossings, slack, record; open: routing, antenna, drc, lvs, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

- slack: every setup, hold, recovery, removal, pulse-width and period item passes in both modes at ss, tt and ff: setup +0.061 ns (func, ss), hold +0.125 ns (ff); the class fails only because the pending row ``dpr:slack`` now covers nothing.
- crossings: scan chain 7 ends on ``u_regs.u_player_done_sync.sync_stage[1]``, stage 2 of a three-stage synchronizer, whose output then feeds ``scan_out[7]``; ``flow/scan_chains.tcl`` kept only the first stage off the chain ends.
- routing, DRC and LVS: the 9 detailed-route violations, all in the gap above window B at x 1,869 to 1,918 um and y 1,007 to 1,038 um: 6 met1 shorts and 2 met1 spacing faults by the router's checker, 1 m1.2 marker by the DRC deck, 4 shorts by LVS.
- antenna: 473 nets over the rule, many just over it (400.55 and 412.32 against 400).
- electrical: 516 pins over the 0.75 ns slew limit at ss (worst ``u_window_b.u_macro/addr0[2]`` at 2.63 ns), 18 at tt, 4 at ff; 6 SRAM read-data pins over their capacitance limit at ss (worst 34.3 fF against 27.6).
- clocks: clock slew at tt over 150 ps at 90 of 7,645 clock pins (worst 513 ps at ``u_capture.win_a_addr[9]``); the other 26 items pass.
- record: the figures of ``runs/signoff.csv`` are final-1's.
- passing: lock, design, size, structure, equiv, placement, grid, bench, parasitics, corners, power, macros, IR, constrained, exceptions, SDC, coverage, mutants, gatesim, goals, RTL.

The project checks on the same database:

- ``scripts/scan_shift.sh``: SCAN SHIFT PASS; ``scripts/xsim_reset.sh``: XSIM PASS.
- ``scripts/clock_report.tcl`` at ss (OpenRCX parasitics): FAIL. clk_dac insertion 3.870 ns (limit 3.5) and skew 0.477 ns, clk_adc 2.105 and 0.573 ns, clk_pat 1.740 and 0.194 ns, clk_reg 2.374 and 0.297 ns; ``u_window_a``'s write port 0.283 ns before its offset (tolerance 0.2 ns), every other scheduled pin within 0.121 ns; read-data hold windows 0.445 ns or more. Routing added 0.28 ns to clk_dac's insertion over the tree step.
- ``scripts/clock_report.tcl`` at ff: PASS, read-data hold windows 0.676 ns or more.
- ``scripts/hold_buffers.tcl``: PASS, 314 hold cells, 3,143 um2, 0.60% of 527,204 um2 of standard cells.
- ``scripts/power_ratio.tcl``: PASS, idle over sustained standard-cell power 10.9% at tt and 12.4% at ss (limit 15%); the clock tree is 78.4% of idle power at tt.
- ``scripts/check_floorplan.tcl``: PASS, so the west-pin change holds every port register within 100 um of its pin.
- ``make handoff``: the views were written, and the top-level load test failed: at ff the block's outputs miss hold at the top's registers by 0.012 to 0.055 ns (``dac_y``, ``dac_blank``, ``dac_strobe``, ``scan_out[0]``, func and shift); the moved-pin case still failed as it must.

Sign-off
--------

``signoff run signoff/dpr.toml`` on release-3's ``6_final.odb`` (report in ``build/signoff/dpr``, 14:50 to 15:11 UTC)::

    SIGNOFF FAIL dpr (not signed off): 21 passed; failed: crossings, record; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - class
     - release-3 (the release run, after the antenna round)
     - release-3-drt (its detailed route before the antenna round)
   * - slack
     - open: func setup at ss -0.082 ns, 7 of 19,899 endpoints, the worst ``u_bank0_hi.u_macro/dout1[8]`` to ``u_sequencer.dwell_count[8]``; hold +0.125 ns (ff); shift setup +4.88 ns
     - every item passes: setup +0.061 ns (func, ss), hold +0.125 ns (ff)
   * - routing
     - open: 512 met1 and 208 met2 shorts, 241 met1 and 71 met2 spacing faults, 7 met3 and 3 met4 shorts, 324 shorts in all by the short check, among them VDD and VSS against signal nets; the first ones listed lie in the gap above window B and at the top of the central region
     - open: 6 met1 shorts and 2 met1 spacing faults, 4 shorts, all in the gap above window B
   * - DRC
     - open: m1.2 164, m2.2 44, m1.7 11, m1.1 3, m2.7 2
     - open: m1.2 1
   * - LVS
     - open: 36 shorts, among them VDD with VSS
     - open: 4 shorts
   * - antenna
     - open: 67 nets (worst ratio 628.7 against 400)
     - open: 473 nets, many just over 400
   * - electrical
     - open: 632 pins over the slew limit at ss (worst 1.44 ns), 13 at tt; 6 SRAM read-data pins over capacitance at ss; 3 scan ports with no buffer (``scan_in[4]``, ``scan_in[7]``, ``scan_out[0]``)
     - open: 516 pins over the slew limit at ss (worst 2.63 ns at an SRAM address pin), 18 at tt, 4 at ff; 6 SRAM read-data pins over capacitance at ss
   * - clocks
     - open: clock slew at tt over 150 ps at 90 pins (worst 492 ps); 26 of 28 items pass
     - open: the same 90 pins (worst 513 ps)
   * - crossings
     - fail: scan chain 7 ends on a synchronizer's second stage
     - fail: the same
   * - record
     - fail: ``runs/signoff.csv`` held final-1's figures
     - fail: the same
   * - passing
     - lock, design, size, structure, equiv, placement, grid, bench, parasitics, corners, power, macros, IR, constrained, exceptions, SDC, coverage, mutants, gatesim, goals, RTL
     - the same

The antenna round cost more than it gained: 406 fewer antenna nets, against 1,099 more detailed-route violations, shorts to the supply rails among them, a setup miss on the count-load path, which met by +0.061 ns before the round (the cause was not read), and more slew misses.
``signoff run --record`` on release-3's database (a separate output folder, 7 cores) then wrote its figures to ``runs/signoff.csv``.

Project checks and hand-off
---------------------------

On release-3's database, in ``make signoff``:

- ``scripts/scan_shift.sh``: SCAN SHIFT PASS through all eight chains; ``scripts/xsim_reset.sh``: XSIM PASS.
- ``scripts/clock_report.tcl`` at ss: FAIL on clk_dac's insertion, 3.914 ns (limit 3.5), with skew 0.497 ns; clk_adc 2.155 and 0.570 ns, clk_pat 1.728 and 0.189 ns, clk_reg 2.405 and 0.343 ns; every scheduled pin within 0.183 ns of its offset; read-data hold windows 0.302 ns or more. At ff: PASS, windows 0.729 ns or more.
- ``scripts/hold_buffers.tcl``: PASS, 314 hold cells, 3,143 um2, 0.59% of 530,282 um2.
- ``scripts/power_ratio.tcl``: PASS, 10.9% at tt and 12.5% at ss (limit 15%).
- ``scripts/check_floorplan.tcl``: PASS.
- ``make handoff``: PASS. The views (``dpr.gds`` with fill on met1 to met4, ``dpr.lef``, ``dpr.v``, ``dpr_pwr.v``, one ``dpr.spef`` from the platform's single extraction model, and Liberty and a stand-alone SDC per mode at ss, tt and ff) were written, the top-level load test passed in both modes at every corner, and its moved-pin case failed as it must.

``make report`` on the same database (``runs/release-3-report.txt``) first stopped on the clock report's new first, mean and last columns, which its parser refused as unparsed lines; with the parser brought up to them, it met 8 of its 9 targets, all but clk_dac's insertion.
