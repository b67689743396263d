release-1: the release run
==========================

``make signoff`` on a clean clone of commit a5cead2 with an empty ``build/``, at the pinned 8 threads, started at 03:39:56 UTC on 2026-12-25, 55 minutes into a session, with nothing else running.
The flow is final-5's (ring floorplan, designed clock trees) with two changes:

- the north port band (``DPR_NORTH_PORT_BAND``, 12 um): a soft blockage over the open part of the north channel, so that only the port registers stand there (``routability.rst``, Detours across the north row);
- no repair round on the detailed route (``DPR_ECO_ROUNDS`` 0), since final-5's first round made setup 3.8 ns worse and a round cannot be taken back inside the stage, and one antenna round with every other cell locked (``DPR_ANTENNA_ROUNDS`` 1).

An earlier start of the same run on commit 59011c5 (without the band) was stopped as its detailed route began, 30 minutes in, when the band's global-route probe (grt-band) came in; the run above replaced it within the session's first hour.

Other work on the machine while it ran, none of it in the release's build folder: short single-database queries at 2 threads (minutes each), one 4-thread probe (grt-bank5, 03:46 to 03:59), and a 4-thread test of ``make eco-rounds`` set to start on a copy of the detailed route when the stage writes it.
At a pinned thread count the flow's results do not depend on the load; its run times may.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - stage
     - ended (UTC)
     - figures
   * - synthesis
     - 03:40
     - 51,214 cells, as before (frozen RTL)
   * - floorplan and placement
     - 03:48
     - final-5's settings and the band
   * - clock trees
     - 03:53
     - 144 hold buffers; clk_dac insertion 3.794 ns (below); every scheduled group within 0.2 ns of its offset by ``scripts/clock_report.tcl`` (worst -0.130 ns, ``u_bank0_lo`` port 1), though ``flow/cts_post.tcl``'s own measure, against another reference, puts that pin at -0.205 ns
   * - global route and its repairs
     - 03:58
     - no overflow after 17 iterations (final-5: 34), 3.17 m of wire (3.42 m), setup -0.025 ns, hold +0.150 ns, 9 slew and 3 capacitance misses (85 and 8), 60 hold buffers, 474 nets over an antenna rule (521); the same figures as grt-band at 4 threads
   * - detailed route
     - stopped at 09:15
     - 27 violations after 50 passes (final-5 reached 0 after 32); see below

Placement
---------

``scripts/check_floorplan.tcl`` on release-1's placed database fails one item::

    check_floorplan: port registers         FAIL  1 of 186 port registers over 100 um from their pin {pat_tdata[0] 148}

The pin placer put ``pat_tdata[0]`` at y 678.8 um on the west edge, beside the middle of window A, where the 9.8 um between the core edge and the window's halo holds no port register; detailed placement moved its input buffer and register to y 530.4 um, below the window.
``make ci`` runs the same check on the global placement (legalized in memory) and failed on it from commit a5cead2 on.
Commit ff277a7 keeps the west pins off the window's side from 50 um above its bottom to 50 um below its top; it is not part of release-1.

Clock trees
-----------

``scripts/clock_report.tcl`` on release-1's clocked database (placement parasitics), against final-5's (final-4's tree on the open channel)::

    clock     flops insertion   limit   first    mean    last    skew   limit  result
    clk_dac    6871     3.794    3.50   3.232   3.361   3.613   0.381    0.60    FAIL    release-1, tree step
    clk_adc      52     1.837    3.50   1.407   1.611   1.749   0.343    0.60    pass    release-1, tree step
    clk_pat     157     1.825    3.50   1.500   1.542   1.738   0.238    0.60    pass    release-1, tree step
    clk_reg     565     2.282    3.50   1.986   2.096   2.173   0.187    0.60    pass    release-1, tree step
    clk_dac    6871     3.524    3.50   2.991   3.199   3.356   0.365    0.60    FAIL    final-5, global route
    clk_dac    6871     3.808    3.50   3.246   3.376   3.627   0.381    0.60    FAIL    release-1, global route

The band made clk_dac's tree 0.27 ns later at the same skew.
Its latest flop is now ``host_dac_reset_q`` on the free branch, whose path runs from the tap through two balancing delay cells (``ctree_delay_36_*``, ``clkbuf_2``, 0.33 and 0.22 ns) to the free branch's root and a three-level builder tree; final-5's latest was a correlator flop at 3.514 ns behind its clock gate.
``flow/clock_balance.tcl`` aims every branch at the latest branch that has no delay of its own, less 0.05 ns.
In release-1 that is the correlator's region clone ``u_cell_r5`` at a mean of 3.437 ns, against 3.251 ns in final-5, and the next branches stand at 3.344 and 3.207 ns; so every other branch was padded toward a target 0.19 ns later than final-5's, and the free branch (79 registers, mean 2.938 ns) took two delay cells.
Aiming at the latest branch lets one late branch set the whole tree's insertion.
Branch by branch at ss with placement parasitics (mean register arrival, the local tree's share, latest register):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - branch
     - release-1
     - final-5
   * - clk_dac free registers
     - one branch of 86: 3.583, 1.167, 3.794 (behind two delay cells)
     - two branches of 36 and 46: 3.440 and 3.404, 0.674 and 0.770, 3.453 and 3.461
   * - correlator clone ``u_cell_r5``
     - 261 registers: 3.632, 1.144, 3.657
     - 256 registers: 3.475, 1.058, 3.514
   * - correlator clone ``u_cell_r1``
     - 261 registers: 3.518, 1.196, 3.530
     - 255 registers: 3.415, 1.028, 3.460

So with the band ``flow/clock_tree.tcl`` put all of clk_dac's free registers under one tap, whose one local tree spans them all and is half a nanosecond deeper than final-5's two, and the correlator's local trees grew by 0.09 to 0.17 ns; why the free registers fell to one tap is not yet read.
So the balancing now pads the free branch beyond the gated ones; the other clocks, the schedule (every group within 0.2 ns, worst -0.131 ns at global route) and the read-data hold windows (0.269 ns or more at ss) stay within their limits, and at ff every figure is within its limit.

Detailed route
--------------

Violations after each pass, from the stage's log (final-5's in brackets to pass 31, where it ended)::

    pass   0 50,013 (52,943)    pass  8 2,025 (1,426)    pass 16   359 (117)    pass 24 151 (10)
    pass   1 35,922 (38,616)    pass  9 1,570 (1,100)    pass 17 1,090 (117)  pass 25 151 (10)
    pass   2 34,563 (35,171)    pass 10 1,103 (558)      pass 18   407 (72)     pass 26 137 (10)
    pass   3 13,538 (13,593)    pass 11   830 (336)      pass 19   274 (28)     pass 27  94 (2)
    pass   4  6,396 (5,639)     pass 12   755 (285)      pass 20   161 (19)     pass 28  77 (2)
    pass   5  4,681 (3,344)     pass 13   675 (243)      pass 21   160 (17)     pass 29  77 (1)
    pass   6  3,386 (2,607)     pass 14   588 (167)      pass 22   159 (10)     pass 30  77 (1)
    pass   7  2,442 (1,895)     pass 15   433 (148)      pass 23   159 (10)     pass 31  77 (1, 0 at pass 32)

    pass  32 64    pass 33 64    pass 34 64    pass 35 38    pass 36 38    pass 37 38
    pass  38 38    pass 39 28    pass 40 28    pass 41 28    pass 42 28    pass 43 27
    pass  44 27    pass 45 27    pass 46 27    pass 47 27    pass 48 27    pass 49 27    pass 50 27

The band's route starts lower than final-5's and then converges more slowly.
The router's report after pass 30 puts 73 of the 77 violations (met1 shorts and spacing, 63 of them on met1) in one 40 x 40 um window of the central region at (1,080, 960) to (1,120, 1,000) um.
On the global-routed database that window holds 208 cells on 72% of its area with 1,416 pins, 0.89 pins per um2: ``nand2_1`` 39, ``nor2_1`` 35, ``a21oi_1`` 24, ``inv_1`` 20, ``buf_2`` 13 and more, predictor and register-file logic.
After pass 20 the other hotspot lay at (1,650 to 1,750, 450 to 550) um, 61% to 77% utilization in 50 um bins of small cells of the fit; it cleared by pass 30.
The global route has no overflow, and this window is not the densest of the block: over all 40 um windows at 20 um steps, 998 reach 70% utilization and 263 reach 0.85 pins per um2, the densest 1.06 pins per um2 at (1,000, 660) um, and final-5's densest windows (1.02) routed clean.
The window also holds a VDD met4 strap with its via stacks down to the rails (8 met2 and 8 met3 shapes, 26 vias) where a VDD met5 strap crosses it, two ``clkbuf_16`` clock buffers and 13 scan flops of the predictor and the register file's snapshot.
So the cause of the stall is not yet known; the next step is to read the routed window (straps, pin shapes, the two nets with 14 violations each, ``net9108`` and ``net10693``) once the stage has written its database.

Probe: the bank read offset with the band
-----------------------------------------

The global route of the band (grt-band, the same as release-1's) leaves the count-load path the worst of clk_dac: ``u_sequencer.dwell_x[0]`` at +0.01 ns and ``dwell_count[12]`` at +0.02 ns on the stored route's estimate at ss, where final-5's detailed route lost 0.6 ns on the same registers.
(The stage's -0.025 ns is the flow-only release timing of ``rst_dac_n`` into a bank's read address, timed at the functional period with the synchronizers bypassed; sign-off times that release in shift mode at 40 ns.)
grt-bank5 reran the trees and the global route of the band's placement with the bank read offset at -0.5 ns, the schedule's early limit, at 4 threads:

- setup +0.033 ns with no failing endpoint, hold +0.079 ns, 12 slew and 3 capacitance misses, 41 hold buffers at global routing, no overflow after 17 iterations;
- bank read clocks at -0.613, -0.522, -0.573 and -0.706 ns, the last 6 ps beyond the 0.2 ns tolerance.

The offset buys 0.06 ns on the count-load path at global routing, a tenth of what final-5's detailed route took from it, so it is not in the flow; the read-data hold windows were not measured on this probe.

State at the end of the session
-------------------------------

At 09:15 UTC the detailed route stood at 27 violations from pass 43 to pass 50, each pass of the tail taking 4 to 20 minutes at 8 threads, with up to 64 passes to go; the stage had not written ``5_2_route_drt.odb``, and the run was stopped there, since it could not finish within the session.
The extracted timing, the antenna round, fill, GDS, ``signoff run``, the project checks and the hand-off views had not run, so release-1 gives no sign-off figure, and the session's end stops it.
