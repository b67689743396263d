Repairs on the routed database: why the rounds stopped, and what the router does with their changes
====================================================================================================

All runs below start from final-15's detailed route (``5_2_route_drt.odb`` of ``make signoff`` of commit fd1093f, ``runs/final-15.rst``), copied into build folders of their own; none of them changes final-15's database.
They were made on 2026-12-26 between 17:49 and 21:40 UTC with the commits of branch ``session-22`` named in each, and OpenROAD 26Q2.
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
   * - pE2 (commit b56ebc9 and later, 14 threads)
     - round 1, ``full``: the clock repairs below, ``repair_design`` (61 slew and 8 capacitance faults: 34 cells resized, 9 buffers), ``repair_timing`` (7 cells resized, 1 hold buffer), 60 cells legalized, wires off 123 nets; guides from an incremental global route
     - 4,295, 2,894, 2,574, 2,454, 2,338 (stopped)
     - 1,809 met1 and 942 met2 shorts in pass 0
   * - pE3 (commit 5303958, 14 threads)
     - the same round, with one guide box over each rerouted net's pins in place of the incremental global route
     - 6,858, 6,010 (stopped)
     - more met3 shorts (1,763 against 498): the box lets long nets into full channels; the met1 and met2 shorts stay
   * - pE5 (commit of this record, 7 threads, twice)
     - round ``clock``: the clock repairs alone; one copy with guide boxes, one with the incremental global route
     - see below
     - see below

The incremental global route of a session that read a routed database starts from an empty grid (``GlobalRouter::startIncremental`` initializes FastRoute anew when the database holds detailed routes, read as published), so its guides for the changed nets ignore every wire that stays.
The guide boxes were tried for that reason and did worse; the met1 and met2 shorts, about 2,000 and 1,000 in both, are still unexplained, and the detailed route reports that would place them were not written, since both runs were stopped before their last pass.
The next step is to read those reports on one run carried to its pass limit, and to try the changed nets on their original guides, with new nets on their parent net's guides.

The clock repairs as computed on final-15
-----------------------------------------

``flow/eco_clock.tcl`` read final-15's detailed route with the flow's extraction and computed, at ss (pE2, round 1):

- the clk_adc write ports of ``u_window_a`` and ``u_window_b``: offset errors -0.304 and -0.345 ns (as ``scripts/clock_report.tcl`` gave them), two clkbuf_2 delay cells each;
- clk_dac: 11 of the balancer's delay cells to come out, on 8 branches whose latest register was past 3.45 ns late (2 each under ``u_warp`` r2, free3 and correlator r20, 1 each under correlator control r4, regs read r1, correlator r18, fit r2 and fit control);
- 5 leaf nets with a register 300 um or more from its leaf buffer, each given a clkbuf_4 beside those registers: clk_reg free4 (the two reset synchronizers over 150 ps at tt), clk_adc free0 (both halves), sequencer r2 and regs access r2.

None of these changes has reached a routed database yet.
