final-10 to final-13: the read offsets of -0.5 ns, and the fixes of the tree's own nets
=====================================================================================

final-10 and final-11
---------------------

final-10 (``make signoff`` on a clean clone of commit a450e25, 8 threads on cores 0 to 7, started 20:19 UTC on 2026-12-25) and final-11 (branch ``schedule``, commit b19b782, from final-10's placement, 7 threads on cores 8 to 14) were in their detailed routes at 22:39 UTC (final-10 at 3 violations after pass 30, final-11 at 1,980 after pass 8) when the machine was replaced.
Their build folders under ``/var/cache`` did not survive, so neither has a figure past its global route: final-10's global route read setup -0.207 ns after 1,138 diodes (``antenna.rst``), and final-11's global route was the read-offset probe's (``clock-tree.rst``).

final-12
--------

Commit 18f5818 (main: final-10's flow with the read offsets of -0.5 ns merged from branch ``schedule``), ``make signoff`` on a clean clone with an empty ``build/``, 8 threads on cores 0 to 7 (``taskset -c 0-7``), started 22:59 UTC on 2026-12-25, the first flow process on the new machine.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - stage
     - ended (UTC)
     - figures
   * - synthesis, floorplan and placement
     - 23:20
     - design repair after placement: 758 buffers, 769 cells resized; then 1,165 buffers on 282 nets (235 slew and 67 capacitance faults)
   * - clock trees
     - 23:27
     - every scheduled pin within 0.15 ns of its offset at the tree step (``flow/cts_post.tcl``, placement parasitics) but ``u_window_a``'s write port, 0.201 ns early; 238 hold buffers
   * - global route and its repairs
     - 23:41
     - no overflow, 3.16 m of wire; the design repair found 177 slew and 27 capacitance faults (130 buffers, 125 cells resized), 40 hold buffers; antenna faults on 463 nets, 368 after 117 jumpers, 83 after 1,108 diodes; setup +0.065 ns and hold +0.110 ns after the antenna repair, the read-offset probe's figures to the picosecond; 85 slew and 8 capacitance pins over on global-route parasitics at ss, many of them diodes on the hang nets (``clock-tree.rst``)
   * - detailed route
     - stopped 04:12 in pass 19
     - violations after each pass: 52,050, 37,138, 35,529, 13,620, 6,911, 4,097, 2,795, 2,300, 1,652, 1,470, 919, 716, 633, 422, 334, 308, 229, 229, 102 (pass 18, 04:10 UTC); final-8 had 50,170 after pass 0, 149 after pass 15 and 56 after pass 18. Passes 0 to 2 took about 20 minutes each, and passes 10 to 15 about 10. The run was stopped at 04:12 UTC during pass 19, so that the work could land between runs; it has no sign-off figure.

final-13
--------

Branch ``fixes``, 8 threads on cores 8 to 14 (seven cores: ``OMP_NUM_THREADS`` is pinned to ``NUM_CORES`` by the Makefile since commit 0457323, so that the thread count, not the core set, sets the results), ``make signoff`` in a clone with an empty ``build/``.
It carries final-12's flow and these changes, each from a cause read on final-9 or on final-12's early stages:

- commit 0457323: the design repairs after placement and after global routing aim 30% short of the slew limit and 20% short of the capacitance limits (``SLEW_MARGIN``, ``CAP_MARGIN``), since final-9's global route had 70 slew misses on its estimate and 657 at sign-off; a write port early by more than 0.6 of the first delay cell is padded (u_window_a's write port stood 0.201 to 0.222 ns early); one antenna round after detailed routing, on the faults that the global route's repair leaves;
- commit 6bf1d0f (with 15d9844): a ``clkbuf_16`` repeater for every 900 um of each hang net (``clock-tree.rst``);
- commit 9b4ca94 and 5ea1aac: the branches of clk_adc, clk_pat and clk_reg cut down to 200 um and 2 registers, and the padding count mended so that a write port early by 0.15 to 0.22 ns gets its cell.

Its history: started at 23:20 on 0457323 and stopped at 23:57 in placement, to add the hang repeaters; started again at 23:57 on 15d9844 and stopped at 00:21, when the probe at 400 um showed late write ports; started again at 00:21 on 6bf1d0f, whose synthesis and placement ran to 00:52; at 00:53, with the tree stage not yet begun, the clone was moved to 5ea1aac and ``make signoff`` started again, so that its tree stage and all after it ran on 5ea1aac from the placement of 6bf1d0f.
The two commits differ only in ``flow/clock_tree.tcl`` and ``flow/cts_post.tcl``, inputs of the tree stage alone, so the placement is the one that a clean clone of 5ea1aac makes; the run is still not a clean ``make signoff`` of one commit.

The tree step (``flow/cts_post.tcl``, placement parasitics): clk_adc has 7 branches and 17 ungated tree nets, clk_reg 18 branches under one tap level; every read port within 0.18 ns of its offset; every write port within 0.17 ns but ``u_window_a``'s clk_adc write port, 0.501 ns late.
The split of clk_adc's sparse groups took the mean arrival of its flops from final-12's 2.194 ns to 1.707 ns, and ``u_window_a`` stands about 1.4 mm from clk_adc's tree, so its hang, with one repeater, cannot come early enough from any of clk_adc's tree nets; the late-hang move found no net that brought it in early.
235 hold buffers after the tree.

Its global route: no overflow (3.18 m of wire); the design repair with the margins found 1,182 slew and 48 capacitance faults and put in 233 buffers and resized 1,083 cells, then setup +0.003 ns after the timing repair and 32 hold buffers; antenna faults on 456 nets, 366 after 108 jumpers, then 1,045 diodes.
The global router's incremental route after the diodes then ran in its maze stage on one thread (``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::repairAntennas``, read with gdb at 02:04) from about 01:41 UTC, and stopped at 02:24 with ``GRT-0232`` (routing congestion too high); ``make signoff`` ended there.
final-13 has no database past its tree step.

Probes on the global route
--------------------------

pB2 (final-13's clocked database, its global-route stage again with ``SLEW_MARGIN`` and ``CAP_MARGIN`` set to 0 in ``flow/route.tcl``, 4 threads on cores 9 to 12; commit 5ea1aac with that change, which is commit 63c317d): the design repair found 47 slew and 19 capacitance faults (86 buffers, 27 cells resized), setup +0.017 ns after the timing repair, 22 hold buffers; antenna faults on 478 nets before the jumpers, 84 after 1,134 diodes, and the reroute after them took seconds; setup -0.006 ns and hold +0.133 ns after the antenna repair.
Read from its ``5_1_grt.odb`` on global-route parasitics (``estimate_parasitics -global_routing``):

- 23 slew pins over 0.75 ns at ss (final-12: 85), worst 0.82 ns, and 4 capacitance pins (final-12: 8);
- every hang and repeater stage at 0.43 ns or less at ss (final-12: up to 0.86 ns on a hang net);
- 17 register clock pins over 150 ps at tt (final-12: 75), 15 of them on clk_dac's ``u_sequencer`` clone r2 (0.156 ns, a leaf of 15 registers spanning 353 x 65 um) and 2 on a leaf of clk_reg's free registers (0.160 ns).

Commit 63c317d made pB2's setting the flow's, and the merge e609a66 brought these changes into main; since commit 02f2bde the margins are set in ``flow/resize.tcl`` for the repair after placement alone, with the same effect.

pH2 (final-12's placement, with the tree of ``flow/clock_tree.tcl`` at 200 um and 2 registers and the 900 um hang repeaters, but without the placement margins; 1 thread for the tree step, 3 for the global route): the global route ended with 63 overflow after 60 iterations (met2 26, met3 31), where final-12's own clocked database had routed with none after 14.
Its global-route guides ran 17 mm longer on clock nets and 170 mm longer on signal nets than final-12's; the clock part is the new branches and repeaters, and the signal part mostly the detours of the overflow iterations.
So the tree changes add demand that this floorplan takes on final-13's placement and not on final-12's; the margin in the placement's repair is one difference between the two, and which one decides was not found.

pH3 (final-13's placement, the tree step and the global route of commit a9036fd, which lets a hang stand on the clock pin's own net, beside the pin buffer; 3 threads on cores 8, 13 and 14): at the tree step ``u_window_a``'s clk_adc write port hung from the pin's net and was padded to 0.115 ns early, from final-13's 0.501 ns late, and every scheduled pin stood within 0.18 ns of its offset (``u_window_a``'s read port, 0.176 ns early, the furthest); no other hang took a pin's net.
Its global route: no overflow after 14 iterations; antenna faults on 473 nets before the jumpers, 79 after 1,078 diodes; setup -0.058 ns after the antenna repair (``u_sequencer.dwell_x[0]``, bank read data on the half-cycle path) and hold +0.130 ns; on global-route parasitics, 38 slew pins over at ss (worst 0.94 ns) and 7 capacitance pins, and the same 17 register clock pins over 150 ps at tt as pB2.
pH3's setting is this main's flow (merge 4d8b9e6; commits 02f2bde and ee66fe3 after it change how the margins are set and how the pin buffer is found, not what they do) at 3 threads instead of 8.
