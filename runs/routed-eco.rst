Repairs on the routed database: why the rounds stopped, and what the router does with their changes
====================================================================================================

All runs below start from final-15's detailed route (``5_2_route_drt.odb`` of ``make signoff`` of commit fd1093f, ``runs/final-15.rst``), copied into build folders of their own; none of them changes final-15's database.
They were made on 2026-12-26 between 17:49 and 23:01 UTC with the commits named in each, and OpenROAD 26Q2.
Thread counts are given with each; the detailed route does not depend on them (``runs/final-15.rst``).

Why the earlier rounds stopped on DRT-1010
------------------------------------------

release-3's and final-8's rounds (``runs/release-3.rst``, ``runs/final-9.rst``) stopped at once in their detailed route with ``DRT-1010`` (unsupported non-orthogonal wire) on nets they had not touched.
Each of those rounds had extracted the database first, to time it.
Decoding every wire of final-15's detailed route before and after ``extract_parasitics`` (script outside the flow, ``dbWireDecoder``) shows why:

- as the router wrote it, every path of every wire has exactly two points, or a point and a via or a patch: 462,271 paths of two points, 445,827 of a point and a via, 3,376 of a point and a patch rectangle, and 2,371 with a zero wire extension on one or both points;
- after the extraction, the same wires are ordered into long paths of up to some 60 points and vias.

The router's reader ends a path at a turn only when the next point has no extension (OpenROAD's ``io.cpp``, read as published), so a path that turns at a point with an extension comes back as one diagonal segment.
So a round must not extract before it routes in the same session.
``flow/eco_round.tcl`` now reads the parasitics that the session before it extracted, and extracts only after it has written its database.
A detailed route of final-15's database, unchanged, in a session that had run ``check_antennas`` (t8) or nothing (t10) met no ``DRT-1010``.

A first try re-encoded every point with a zero extension as a plain point (t3): the detailed route then met no ``DRT-1010`` and ended at no violation after four passes (12, 12, 12, 0), but its final connectivity check found 4 nets with pins cut off (``DRT-0206``), since a zero extension is a truncated wire end and not the same shape; that fix was dropped.

DRT-1231 on reset pins
----------------------

The same unchanged detailed route, read back (t10, t8), stopped in its first pass with ``DRT-1231`` (pin without access point) at ``u_regs.underruns[14]`` ``RESET_B``, a net the run had not touched.
The router raises it in a worker whose route box holds none of the pin's access points while the net's wires reach the pin (``FlexDR_init.cpp``, read as published).
With that net's wires taken off, the next try stopped at two more reset pins (``u_fit.res_lag_x[2]``, ``u_correlator.template_address[3]``); with those three nets' wires off, none.
``flow/eco_round.tcl`` therefore retries the detailed route in the session, up to 12 times, taking the wires off the net of each pin the router names (t11 and pE3: two tries, about 5 minutes each at 14 threads).

What the router makes of a round's changes
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 36 24 28

   * - run
     - change, guides
     - violations by pass
     - reading
   * - V (7 threads, twice)
     - wires taken off 43 long nets (rank 100 to 139 by pin box, and the three reset nets), no cell changed; the nets' own guides, with or without an incremental global route
     - 232, 39, 11, **0** (14 min)
     - a net routed again inside its own guides among the wires that stay converges in four passes
   * - pE2 (commit 793e14e, 14 threads)
     - round 1, ``full``: the clock repairs below, ``repair_design`` (61 slew and 8 capacitance faults: 34 cells resized, 9 buffers), ``repair_timing`` (7 cells resized, 1 hold buffer), 60 cells legalized, wires off 123 nets; guides from an incremental global route
     - 4,295, 2,894, 2,574, 2,454, 2,338 (stopped)
     - 1,809 met1 and 942 met2 shorts in pass 0
   * - pE3 (commit 5303958, 14 threads)
     - the same round, with one guide box over each rerouted net's pins in place of the incremental global route
     - 6,858, 6,010 (stopped)
     - more met3 shorts (1,763 against 498): the box lets long nets into full channels; the met1 and met2 shorts stay
   * - pE5 box (commit acdb908, 7 threads)
     - round ``clock``: the clock repairs below alone, 20 cells changed, wires off 27 nets; guide boxes
     - 893, 789, 720, 597, 553, 529, 519, 519, 513, 512, 506, 504 (pass limit)
     - boxes again worse than the incremental route
   * - pE5 grt (commit acdb908 with the incremental global route of commit 15ea5cf, 7 threads)
     - the same round, guides from an incremental global route
     - 462, then 170 from pass 3 to the pass limit of 12
     - 160 shorts and 10 spacing faults, 71 of the shorts on met4; the round was not kept, as ``flow/eco.sh`` must judge it
   * - pE6 (the code of commit ff9b240, 7 threads)
     - the same clock round with no global route: each net keeps its guides, a new net takes those of the net that feeds it, a removed delay cell's guides go to its input net
     - 262, 129, 115, 105, 105, 105, 105, 105, 101, 93, 87, 87 (pass limit)
     - 72 shorts and 15 spacing faults, 59 of them on met1; not kept

pE5 grt's 170 faults are all on the nets it routed again: the window write hang ``schedule_repeat_schedule_window_write_0_2_clock`` (41, met4 shorts at x 24.2 and 25.2 um against ``net10550`` and ``net11884``, every 45 to 55 um up the west edge, where those nets have vias), the leaf nets that got a buffer (33, 29, 22, 15 and 6) and a few signal nets beside them.
The router made no progress on them from pass 3 on (each later pass took under a second), so it does not try to repair them in its later passes; why was not found.
Its figures after the round, on the flow's extraction at the slow and fast corners: setup -0.102 ns (unchanged), hold -0.069 ns (+0.029 before; not traced, and the clock round runs no hold repair), 190 slew and capacitance faults (188 before), 173 antenna nets (174).

The incremental global route of a session that read a routed database starts from an empty grid (``GlobalRouter::startIncremental`` initializes FastRoute anew when the database holds detailed routes, read as published), so its guides for the changed nets ignore every wire that stays.
The guide boxes were tried for that reason and did worse in both rounds; inherited guides (pE6) did better than either, and ``flow/eco_round.tcl`` now uses them.
pE6's 87 faults sit on the leaf nets that got a buffer (``u_sequencer`` r2 leaf 24, the new net of the clk_adc free0 buffer 23, the old free0 leaf 15) and the nets beside them: short met1 overlaps of 0.04 by 0.14 to 0.23 um with signal nets at the pins of cells on those nets, among them unchanged flops; its figures after the round: setup -0.102 ns, hold -0.088 ns, 190 rule faults, 172 antenna nets.
In the full rounds, the met1 and met2 shorts, about 2,000 and 1,000 in both, are unexplained, and their detailed route reports were not written, since both runs were stopped before their last pass.
The west-edge shorts suggest the guides as their cause (reasoned from the report, with the track use there not measured): they lie in the channel between the die edge and ``u_bank0_lo`` (west edge at x 29.9 um), a few global-route cells wide, whose met4 tracks the routes that stay may already fill, so that a guide through it leaves the router no free track; the incremental route may have put the window hang there because its grid knew none of those wires.
A further run (pE7, 14 threads, pE6's code with a loop that takes the wires off every net named in the report of faults left and routes again, not committed) repeated pE6's passes to the same 87, then took the wires off those faults' 52 nets: 576, 291, 239, 163, 158, 101, 101, 87, 87, 87, 87, 87, and it was stopped there.
So the 87 come back whatever order the nets are routed in; they are bound to the shapes at those pins (for example ``u_sequencer.scan_y[0]``'s clock pin beside ``net7303``, an unchanged flop whose clock net was routed again), not to the route order.
The section below shows that these 87 were counts carried over from the stopped tries of the same session, not faults in the database.

Counts carried over from a stopped route
----------------------------------------

The 87 faults of pE6's round are not in the database that the round writes; pE5's and pE7's databases were not kept, and their counts came from sessions of the same kind.
All runs in this section were made on 2026-12-26 and 2026-12-27 between 23:45 and 01:10 UTC, on copies of final-15's detailed route.

- pF1 (commit 95069d2, 7 threads) ran pE6's clock round again and gave its counts to the pass: 262, 129, 115, 105, 105, 105, 105, 105, 101, 93, 87, 87, 87, and the same 87 faults in its report (72 shorts, 15 spacing faults).
- The router's own check (``drt::check_drc`` over the whole die, in a session of its own that read pF1's written database, 7 threads, one minute) found 3 faults: ``NS Metal`` notches on li1 at y 679.405 um on nets ``_32225_``, ``_31934_`` and ``_31334_``. The same check of final-15's detailed route, which the router had ended at 0 and which passed sign-off's DRC, finds the same 3. None of the 87 is there: at the first short of the report (``net7303`` against the sequencer r2 leaf net at (1,063.87, 686.18) um) the leaf net has no shape within 1 um in the written database.
- The check does find a short: a met1 wire of a new net laid on ``net7303``'s wire in that session gave two shorts and a minimum-area fault there.
- pF2, the clock round without the leaf buffers (the same code, the leaf reach set past the die in the probe's copy), reported 20 after 12 passes; the same check of its database found the same 3 notches and nothing else.
- In every one of these rounds the detailed route stopped twice on ``DRT-1231`` and was run again in the same session. In pF3's log (an antenna round, below) the third try's first progress line already counts the 2,337 violations at which the second try had stopped, at 20% of a pass that had not yet routed anything: the router keeps the stopped run's shapes and markers, and each later count includes them.

So the second and third detailed route in one session counted faults of the tries that had stopped.
With the three reset nets' wires taken off before the first detailed route, so that no try stopped (probe-only setting, commit 95069d2's code otherwise, 4 threads each):

.. list-table::
   :header-rows: 1
   :widths: 12 40 30 18

   * - run
     - round
     - violations by pass
     - kept
   * - pF4
     - the clock round: 11 delay cells out, 4 delay cells in front of the window write ports, 5 leaf buffers, 30 nets rerouted
     - 175, 42, 28, 18, 18, **0**
     - no: hold -0.088 ns (from +0.029)
   * - pF5
     - the clock round without the leaf buffers: 20 nets rerouted
     - 94, 15, 5, **0**
     - yes: setup -0.102, hold +0.029, 188 rule misses, 172 antenna nets (174 before)
   * - pF3
     - antenna round (commit 95069d2's tries in one session, 7 threads): 579 diodes on the 174 nets, every other cell locked
     - 5,712, 2,916, 2,938 (stopped)
     - no; the counts hold the stopped tries' 2,337, so the round is not judged
   
pF4's hold misses, read on its database with its extraction at ff (``sky130_fd_sc_hd__ff_n40C_1v95``, the flow's SDC with the scan enable free): ``u_capture.win_a_wdata[7]`` to ``u_capture.sample_valid`` SCD -0.087 ns and ``u_capture.column[4]`` to ``u_capture.u_end_sync.sync_meta`` SCD -0.038 ns, both scan inputs of registers that a new leaf buffer now clocks 0.16 to 0.21 ns later.

``flow/eco_round.tcl`` (commit c860703) now runs one detailed route per session: a stop on ``DRT-1231`` writes the nets of the pins it names to the round's ``.access`` file and ends the session, and ``flow/eco.sh`` runs the round again in a new session with those nets' wires off, and takes them off in later rounds too.
The clock round now ends with hold repair (``repair_timing -hold -hold_margin 0.05``), and ``flow/eco.mk`` lists the clock and timing rounds.
pE2's and pE3's counts held the same carry-over and are not judged either; the earlier readings of the 87 (met1 shorts at cell pins that the router leaves alone) are withdrawn.

The clock repairs as computed on final-15
-----------------------------------------

``flow/eco_clock.tcl`` read final-15's detailed route with the flow's extraction and computed, at ss (pE2, round 1):

- the clk_adc write ports of ``u_window_a`` and ``u_window_b``: offset errors -0.304 and -0.345 ns (as ``scripts/clock_report.tcl`` gave them), two clkbuf_2 delay cells each;
- clk_dac: 11 of the balancer's delay cells to come out, on 8 branches whose latest register was past 3.45 ns late (2 each under ``u_warp`` r2, free3 and correlator r20, 1 each under correlator control r4, regs read r1, correlator r18, fit r2 and fit control);
- 5 leaf nets with a register 300 um or more from its leaf buffer, each given a clkbuf_4 beside those registers: clk_reg free4 (the two reset synchronizers over 150 ps at tt), clk_adc free0 (both halves), sequencer r2 and regs access r2.

These changes reached a routed database first in fin16 (below); commit 2643271 changed them to one delay cell at each window write port and leaf buffers at 400 um only (clk_reg free4, clk_adc free0 both halves, regs access r2).

fin16: the clock and timing rounds on final-15's detailed route
----------------------------------------------------------------

fin16 is ``make eco-rounds`` (inside ``make signoff`` for the first two tries) in a clean clone (``/work/fin16``) whose ``build/`` holds a copy of final-15's stage databases up to the detailed route, so that every stage before the rounds is up to date by its inputs' hashes, 14 threads on cores 0 to 13, on 2026-12-27.
Each try below is a commit of ``flow/eco.sh``, ``flow/eco_round.tcl`` and ``flow/eco_clock.tcl``; the figures are the flow's (its extraction, slow and fast corners), ``setup hold rules antennas`` as ``flow/eco.sh`` prints them, against the detailed route's -0.102, +0.029, 188, 174.

.. list-table::
   :header-rows: 1
   :widths: 12 40 28 20

   * - try
     - rounds
     - detailed route by pass
     - figures after, verdict
   * - fin16 (c860703)
     - clock round with hold repair (1 hold buffer): two sessions stopped on ``DRT-1231`` (``net9734``, then ``net9771`` and ``net9755``), the third routed
     - 175, 42, 28, 18, 18, **0**
     - -0.102, -0.050, 188, 173; not kept (hold)
   * - fin16b (1f6aad6)
     - the same clock round, carried for hold; timing round: ``repair_design`` (61 slew and 8 capacitance faults, 34 cells resized, 9 buffers), setup repair (7 cells resized), hold repair (3 buffers), 136 nets rerouted
     - 1,472, 475, 332, 188, 174, 104, 88, 56, 37, 37, 31, 31, **0**
     - -4.296, +0.090, 60, 175; not kept (setup)
   * - fin16c (2643271)
     - clock round: 11 delay cells out, one delay cell at each window write port, 4 leaf buffers; carried for hold (-0.102, -0.050, 188, 172); then the timing round
     - clock round: 136, 37, 27, 18, 18, **0**; timing round (the same 61 slew and 8 capacitance faults, 9 buffers, 2 hold buffers, 132 nets rerouted, no ``DRT-1231`` stop with the three nets' wires off): 1,359, 425, 350, 241, 177, 125, 62, 61, 61, **0**
     - -1.200, +0.090, 59, 174; not kept (setup)

fin16b's setup: ``repair_design`` put a clkbuf_1 repeater (``wire13887``) into the net from ``place7122`` (buf_12 at y 1,061 um) to two buffers at y 16 um on the bank0 read address (``bank0_addr[5]``, about 1,500 um of route), and routed it drove 0.348 pF with a 6.34 ns slew at ss; the path from ``rst_dac_n`` to ``u_bank0_lo.u_macro/addr1[5]`` (under its 12.5 ns maximum delay) then missed by 4.387 ns (STA of the round's database and extraction at ss, script outside the flow).
The session timed the nets it changed without parasitics (``EST-0027``, wire load models), so the repair chose the buffer for a load it did not see.
fin16c's timing round took the clkbuf_1 and buf_1 out of the repair's cells and set no wire-length limit; its log again shows ``EST-0027`` and the same 9 buffers in 69 nets, and the repair put a clkbuf_2 (``wire13883``) into the same net, which drove 0.320 pF with a 2.14 ns slew: the same path missed by 1.291 ns at ss (same script).
Its other figures were the best of any round: 59 rule misses against 188 and hold +0.090 ns on the flow's extraction, and a clean detailed route in ten passes.
Commit 5ca3448 bars every buffer under x4 from the routed design repair, and feeds each leaf buffer from the net above the leaf buffer that served its registers, so that they keep their number of stages.

``scripts/clock_report.tcl`` on fin16c's clock-round database (``eco_1.odb`` with its extraction, before the timing round), at ss:

.. code-block:: text

   clock     flops insertion   limit   first    mean    last    skew   limit  result
   clk_dac    6871     3.443    3.50   2.966   3.134   3.279   0.313    0.60    pass
   clk_adc      52     2.608    3.50   1.800   1.868   2.483   0.683    0.60    FAIL
   clk_pat     157     1.510    3.50   1.290   1.402   1.438   0.148    0.60    pass
   clk_reg     565     2.875    3.50   2.102   2.237   2.738   0.636    0.60    FAIL
   window_write  clk_adc  u_window_a.u_macro/clk0   0.00    0.097   0.097    pass
   window_write  clk_adc  u_window_b.u_macro/clk0   0.00   -0.067  -0.067    pass

Every other scheduled port passes and every read-data hold window is positive (0.167 ns or more, ``u_window_a`` ``dout1``); at ff it passes.
So the delay-cell removals bring clk_dac's insertion under its limit (3.664 ns on final-15) and one delay cell brings both window write ports inside their tolerance, but a leaf buffer beside a far register adds a stage to that register's branch, and clk_adc's and clk_reg's skew go over 0.6 ns (0.287 and 0.294 on final-15).
A leaf buffer fed from the net above the leaf buffer, so that the far register keeps its stage count, is the next change to try; it was not written in this session.

fin16d and fin16e: one timing round with the clock repairs, the stronger buffers and leaf buffers fed from above
------------------------------------------------------------------------------------------------------------------

Both ran ``DPR_ROUTED_ROUNDS=timing make eco-rounds`` in fin16's clone (14 threads): one timing round, which makes the clock repairs, the design, setup and hold repair in one session.

- fin16d (commit 5ca3448) stopped in its detailed route on ``DRT-0222`` (pin not visited by any guide) at the outputs of the four leaf buffers ``clkbuf_1_0__f_ctree_clk_adc_free0_clock``, ``clkbuf_1_1__f_ctree_clk_adc_free0_clock``, ``clkbuf_1_0__f_u_regs.u_access_gate.u_cell_r2_gclk`` and ``clkbuf_1_0__f_ctree_clk_reg_free4_clock``: each of those leaf nets held only its far registers, so once the new buffers were fed from the net above, the old buffers drove nothing.
- fin16e (commit 6b05af5) removes such a buffer with its net. Its round: the 11 delay-cell removals, one delay cell at each window write port, 4 leaf buffers fed from the nets above (the 4 old leaf buffers removed), the same 61 slew and 8 capacitance faults (34 cells resized, 9 buffers), 150 nets rerouted; two sessions stopped on ``DRT-1231`` as before, and the third routed: 1,423, 413, 348, 192, 157, 135, 124, 51, 46, 46, 11, 11, **0** (13 passes, 05:12 UTC). Its figures on the flow's extraction: setup **+0.043 ns** (from -0.102), hold -0.061 ns (from +0.029), **55** slew and capacitance misses (from 188), 177 antenna nets (from 174); not kept, on hold alone.

This is the first round whose detailed route ended clean with setup and the rule misses better than the detailed route's. Its hold miss comes from the same cause as the clock round's: the session repaired hold before the changed nets had parasitics. ``flow/eco.mk`` therefore lists two timing rounds, so that the first, missing on hold alone, is carried into the second, which reads its extraction; that pair has not been run. Its one hold miss, read on its database with its extraction at ff (the script of pF4's reading): ``u_capture.win_a_wdata[7]`` to ``u_capture.sample_valid`` SCD, -0.060 ns, the scan input of a register whose new leaf buffer hangs from ``clknet_0_ctree_clk_adc_free0_clock``, which now drives 0.324 pF with a 0.253 ns slew, so that the register's clock arrives at 1.019 ns. Every other endpoint meets hold. Its clock report and sign-off were not run in this session; the database is kept outside the repository for the next.

