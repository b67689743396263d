final-17: the capture's stale end, and final-16's losses traced and mended
=========================================================================

final-17 lays out the RTL with one more repair of the capture handshake, and a flow whose placement, clock trees, repairs and global route were changed for the figures that final-16 lost against final-15.
Its stages up to the global route ran at 8 threads and the detailed route and the stages after it at 14, on the machine's cores 0 to 13.

The capture's late answer after rst_adc_n
-----------------------------------------

The sequencer sent the capture the end of every scan, also of one whose wait a capture reset had dropped.
The capture answered it, and when the next scan was due at once its own wait was set again by then, so the stale answer was taken as that scan's: a false sample_bad fit, and no correlation for the scan that followed.
The sequencer now sends the end only while it waits (commit 6767be1, ``cap_end <= tail_end && cap_wait``).
The other links reset both their ends together: the refill's release toggles and the sequencer's bank state are both on the link reset, so no release crosses a reset alone.

The case of commit 96c720f (run ``reset_alone``) pulses rst_adc_n for 80 ns at raster dwell 600 of a scan whose next scan is due at once, with dwells of counts 1 to 3.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - RTL
     - ``signoff run signoff/dpr.toml --only bench``, run ``reset_alone,seed=1``
   * - before (e5af9df)
     - ``[Resets] rst_adc_n at raster dwell 600 gave FIT_RESULT 0x00000110, SAMPLE_COUNT 0, STATUS.sample_bad 1 and fit_failed 1 while the next scan played``, then no correlation for the next scan and no update at the outputs; 17 of 18 items pass
   * - after (6767be1)
     - ``rst_adc_n at raster dwell 600, next scan 2 cycles after its end, own fit ... ok``; 18 of 18 items pass

Seeds 2, 3, 5 and 7 of the run fail and pass in the same way.
The case catches the fault only while the next scan starts before the stale answer arrives, about 11 cycles after the tail, which the short dwells ensure.
On commit bca0349 (RTL and testbench unchanged since) ``--only lock,design,bench,coverage,mutants`` passes: 12 bench runs in 36.3 s of simulation with two flow runs beside it (25.4 s alone before the case), coverage 100% of lines and 98.55% of branches, mutants 28 of 30 and control 19 of 20 with the same three survivors as before.

Causes of final-16's losses
---------------------------

final-15's placement and tree step were made again at its commit (fd1093f, ``make cts`` at 7 threads) and compared with final-16's tree-step database (commit 32f6640, the database from which its detailed route was made), with the same activity files (``scripts/power_ratio.tcl`` with ``DPR_ODB`` and placement parasitics) and cell areas and tree power read by instance in OpenROAD.
The final-17 column is its own tree step (commit f76e960).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - tree step
     - final-15
     - final-16
     - final-17
   * - idle over sustained power, tt / ss
     - 13.3% / 14.9%
     - 15.6% / 17.2%
     - 13.1% / 14.7%
   * - clk_dac branches, tap levels
     - 54, 1
     - 60, 2
     - 54, 1
   * - free groups of clk_dac / clk_pat, and lone free registers
     - 4 / 1, none
     - 7 / 4, none
     - 3 / 3, 3 / 1
   * - idle power of the ungated trees of clk_dac, clk_adc, clk_pat, clk_reg (mW, tt)
     - 1.899, 0.432, 0.368, 0.182
     - 2.346, 0.519, 0.604, 0.155
     - 1.989, 0.275, 0.476, 0.113
   * - balancing delay cells
     - 107 (0.307 mW)
     - 136 (0.386 mW)
     - 152 (0.441 mW)
   * - register clock pins over 150 ps at tt
     - not read
     - 17 at sign-off
     - none (placement parasitics)
   * - standard-cell area (um2): clock tree, hold cells, wire repeaters, all
     - 21,762, 2,342, 8,929, 530,284
     - 22,540, 3,337, 10,523, 533,427
     - 20,456, 3,548, 11,477, 528,750

Idle power and clock slew have one cause.
Since commit 9eccd86 the placement pulls each foreign reset first stage, an ungated register of another clock, beside its reset pin on the die edge, 600 to 800 um from the other free registers of its clock.
The tree step grouped such a stage with the nearest free registers: where the group could not be split (fewer than twice the least group size), its leaf net crossed the die, and 15 of final-16's 17 clock pins over 150 ps stood on four such nets (``u_adc_reset_dac_sync.sync_meta`` on clk_dac's ``free3`` with four registers near (1,320, 760) um, for example); elsewhere it split the free registers into more groups, each with three or more ``clkbuf_16`` of the tree builder that run in idle.
clk_dac then had 60 branches, more than one tap level takes (five taps of 11), and its second level of two taps added 0.19 mW.
The two other pins were ``u_regs.reg_irq`` and ``link_pat_reset_q``, whose leaf buffers the builder put 500 um away.

Mended in ``flow/clock_tree.tcl`` (commits 3a12fb4, bca0349, b2f7e4f): a free register more than 300 um from every other free register of its clock is driven by a ``clkbuf_4`` beside it, a free group of up to 32 registers within its clock's extent by its root buffer alone, and a tap takes up to 14 roots before a second level is built.

The setup miss came from the placement of the dwell registers.
They take read data from either bank of a pair, whose pins stand 700 um apart; their wire length is the same anywhere between the pins, and final-16's placer left ``u_sequencer.dwell_x[4]`` beside ``u_bank1_lo``'s pin, so the half-cycle read from ``u_bank0_lo`` took seven repeaters (2.04 ns) to the register.
Mended by ``flow/read_paths.tcl`` (commits d29ead8, 7b7452c, f76e960): after global placement each such register, with the gates of its data cone, moves to the midpoint of its two pins, 40 um clear of the banks (51 registers and 186 gates).
At final-17's tree step the worst bank read path (``u_bank1_hi`` to ``dwell_count[9]``) had three repeaters (0.88 ns) and +0.211 ns of slack at ss on placement parasitics with the sign-off constraints.
The flow's repairs after the tree and after the global route also aim setup at 0.1 ns (``SETUP_SLACK_MARGIN``, ``flow/cts.mk``), since the flow's slack and sign-off's differed by up to 0.11 ns on final-15 and final-16.

Placed utilization rose with repeaters, hold cells and the tree: 3,143 um2 more than final-15 at the tree step, of which 1,594 um2 in 109 more wire repeaters, 995 um2 in 99 more hold cells (about 69 of final-17's hold cells hold the twelve handshake toggles to their 2.0 ns floor, a bound that final-15 did not have) and 778 um2 in the tree.
The tree changes take 2,084 um2 out of the tree, and an area round on the routed database (below) takes out buffers that neither timing nor the design rules need.

Global route
------------

The tree step's figures above held on every attempt; the global route stopped the first three.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - attempt
     - commit
     - global route
     - cause and mend
   * - 1
     - b2f7e4f
     - no overflow after 18 iterations (3,217,656 um); the reroute after the stage's design repair (119 buffers in 101 nets) stopped the stage with ``GRT-0232``
     - the congestion report named 1-track overflows in the gap before the template (x 1,407 to 1,470 um, y 1,083 to 1,131 um, the register port's nets and clk_reg's taps) and over the read pins of ``u_bank0_lo`` and ``u_window_a``, where the moved dwell registers stood at the halo's edge; they were moved 40 um clear (f76e960)
   * - 2
     - f76e960
     - no overflow after 15 iterations; the same stop after 104 buffers
     - the stop was not the moved registers'. A probe without the read-path move (the same commit otherwise) overflowed in the first route, 40 after 60 iterations
   * - 3
     - f76e960 with ``-allow_congestion``
     - the same stop: the flag does not reach it
     - the router's message before the stop (``GRT-0704``) asked for an adjustment of 6% or less in place of met2's 15%
   * - 4 (final-17)
     - f76e960 with met2 at 0.05 (40f3502)
     - no overflow after 15 iterations (3,191,394 um); each reroute after a repair took 6 s; antenna faults on 451 nets, 116 nets mended by 130 jumpers and all but 49 by 930 diodes (final-16: 68); setup +0.039 ns and hold +0.108 ns after the antenna repair on the flow's parasitics (final-16: -0.018 and +0.086)
     - attempts 2 to 4 started from attempt 2's tree step, so the figures of the tree-step table hold for final-17

Detailed route
--------------

The detailed route of attempt 4 started at 01:49 UTC at 14 threads.
It converges far more slowly than final-16's and final-15's, which had met2 derated by 15% in the global route:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - violations after each pass
   * - final-17
     - 57,723, 42,209, 40,363, 16,854, 9,273, 6,337, 4,672, 4,058, 3,762, 3,441 (after pass 9, the tenth, by 04:07 UTC)
   * - final-16
     - 50,308, 37,250, 35,401, 11,647, 4,204, 2,648, 1,655, 1,205, 1,039, 886, ... 1 (pass 49)
   * - final-15
     - 51,974, 38,159, 35,715, 12,649, 5,723, 3,347, 2,486, 1,837, 1,643, 1,283, ... 0 (pass 27)

After ten passes it stood at 3,441 violations against final-16's 886 and final-15's 1,283, and a pass took about 25 minutes. At that pace neither its end nor a sign-off could follow within the working period, so final-17 has no routed database; the route was stopped at 04:08 UTC in its eleventh pass. The likely cause is met2's lighter derating, which takes away the pin-access room that 15% kept free for the detailed route; it was not traced to a place, since the router writes its violation report only at its end.

Area round
----------

The global route of final-17 holds 531,430 um2 of logic cells, 60.1% of the core less the macros and their halos by ``scripts/check_floorplan.tcl`` (final-16: 60.3%).
A new kind of round on the routed database, ``area`` (``flow/eco_round.tcl``), takes out buffers that drive one sink over 80 um of nets at most and have at least 1 ns of setup and 0.5 ns of hold slack to spare on the extracted parasitics, until ``DPR_ECO_AREA`` um2 (2,500) are out, and routes the nets they joined again.
It is judged like a clock round: kept only if its detailed route ends clean and setup, hold, the rule misses and the antenna nets come out no worse (``flow/eco.sh``; four cases added to ``tests/cases/eco_judge.txt``, which ``scripts/eco_judge_test.sh`` passes, 30 cases, and a case with the wrong expectation fails it).
On the global route with placement parasitics its selection found 355 buffers (1,847 um2), which would take placed utilization to about 59.9%; ``remove_buffers`` took out exactly those 355 and setup and hold stayed positive there.
No area round has run on a detailed route, so ``flow/eco.mk`` runs it only when asked.

Unchecked and open
------------------

- No routed database of final-17 exists, so nothing of it has been signed off: setup at sign-off, clock slew at tt, the idle power ratio, placed utilization, the reset-order bounds and every routed figure are open, and ``dpr:slack`` stays in ``signoff/pending``.
- The tree-step figures above use placement parasitics and the activity files of final-16's workload run (the RTL differs only in the capture end).
- The read-path move, the clock tree changes and the setup margin were judged at the tree step and the global route only.
- met2 at 0.05 lets the global route's reroutes finish but leaves the detailed route far more to do; the congestion at the mouth of the gap before the template (the register port's nets and clk_reg's taps) that stopped the reroutes at 0.15 has not been mended where it arises.
