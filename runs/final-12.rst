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

Its global route: no overflow (3.18 m of wire); the design repair with the margins found 1,182 slew and 48 capacitance faults and put in 233 buffers and resized 1,083 cells, then setup +0.003 ns after the timing repair and 32 hold buffers; 366 antenna nets after the jumpers, 1,045 diodes.
The global router's incremental route after the diodes then ran in its maze stage (``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::repairAntennas``, read with gdb) on one thread from 01:33 UTC
