Runs
====

Each row is one flow run of the block, at the slow corner (ss, 1.60 V, 100 C, 5% derates, 3% setup uncertainty) for setup and the fast corner (ff, 1.95 V, -40 C) for hold.
Placed figures use ideal clocks and placement parasitics.
WNS and TNS are the worst over the four clocks in func mode; clk_dac is the one that binds.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 14 10 12 10 8 18

   * - run
     - commit
     - stage
     - clk_dac WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - std-cell area, utilization
   * - place-16
     - d579413
     - detailed placement
     - +0.499
     - 0
     - +0.052
     - 36,238 (probe)
     - not run
     - 403,647 um2 synthesized, 58.5% placed
   * - place-12
     - 84c0c29
     - detailed placement
     - +0.639
     - 0
     - +0.090
     - not run
     - not run
     - 396,000 um2 synthesized, 58.2% placed
   * - ring probe
     - working tree on 70108da
     - detailed placement
     - -0.476
     - -1.865
     - +0.025
     - 5,928 (probe)
     - not run
     - 402,901 um2 synthesized
   * - final-1
     - c88eebc
     - GDS, 4 router passes
     - -4.153 (func, ss)
     - -49.4
     - -0.577 (ss), -0.276 (ff)
     - 11,766
     - 29,574 (router)
     - 59.6% placed, logic cells
   * - grt-1
     - working tree on 1e060e7
     - global route after the tree
     - +0.005 (tree step)
     - 0
     - +0.150 (tree step)
     - 1,616
     - not run
     - 64.2% placer utilization
   * - grt-2
     - working tree on 1e060e7
     - global route after the tree
     - +0.005 (tree step)
     - 0
     - +0.150 (tree step)
     - 5,211
     - not run
     - 63.8% placer utilization
   * - grt-3
     - working tree on fa54ec6
     - global route after the tree
     - -0.131 (tree step)
     - -0.4
     - +0.150 (tree step)
     - 1,571 (probe)
     - not run
     - 64.2% placer utilization
   * - grt-4
     - working tree on efbfc23
     - global route after the tree
     - -0.001 (tree step)
     - 0
     - +0.150 (tree step)
     - 234
     - not run
     - 66.3% placer utilization
   * - grt-5
     - working tree on 077d6eb
     - global route after the tree
     - +0.005 (tree step)
     - 0
     - +0.150 (tree step)
     - 2,693
     - not run
     - 66.9% placer utilization
   * - final-2
     - 5545067
     - detailed routing, stopped at 151 violations (power-grid fault)
     - -0.157 (after global-route repair)
     - -0.4
     - +0.152 (after global-route repair)
     - 0
     - 151 (router, about pass 21)
     - 67.3% placer utilization, 544,051 um2 after the tree
   * - final-3
     - b04b67e
     - detailed route (0 violations in 44 passes), then the antenna diodes' reroute, stopped unfinished
     - -0.134 (after global-route repair)
     - -0.6
     - +0.044 (after global-route repair)
     - 0
     - 0 before the diodes (router)
     - 67.3% placer utilization
   * - final-4
     - 05e0d31
     - global route after the designed trees and its repairs
     - -0.137 (after global-route repair)
     - -0.6
     - +0.150 (after global-route repair)
     - 0
     - not run
     - 546,744 um2 after global routing
   * - final-5
     - 96f2cab
     - final-4's global route routed in detail, repair rounds on extracted parasitics, stopped in the second round's detailed route
     - -0.647 (extracted, before repair)
     - not read
     - +0.086 (extracted)
     - 0
     - 0 after 32 passes, before the repair rounds
     - not read
   * - grt-band
     - a5cead2 (working tree on 59011c5, 4 threads)
     - global route after the tree and its repairs, with the north port band
     - -0.025 (after global-route repair)
     - -0.025
     - +0.150 (after global-route repair)
     - 0
     - not run
     - 543,023 um2 after global routing
   * - release-1
     - a5cead2
     - the release run: global route, then detailed route (27 violations after 50 passes, stopped unfinished)
     - -0.025 (after global-route repair)
     - -0.025
     - +0.150 (after global-route repair)
     - 0
     - 27 after 50 passes, unfinished
     - 543,023 um2 after global routing

   * - release-3
     - 42f7dd0
     - the release run, ``make signoff`` to GDS and sign-off: detailed route to 9 violations (pass limit 36), antenna round of 1,230 diodes, second detailed route to 1,108 (pass limit 12); ``SIGNOFF FAIL``
     - -0.082 (sign-off, func, ss)
     - -0.315 (7 endpoints)
     - +0.125 (sign-off, ff)
     - 0
     - 224 DRC markers, 36 LVS shorts
     - 530,282 um2 routed, 83.1% of the core with the macros
   * - release-3-drt
     - 42f7dd0 (probe on 9106f19)
     - release-3's detailed route before the antenna round, through fill, GDS and sign-off: every timing item met; ``SIGNOFF FAIL`` on crossings, record, and open routing, antenna, DRC, LVS, clocks, electrical
     - +0.061 (sign-off, func, ss)
     - 0
     - +0.125 (sign-off, ff)
     - 0
     - 1 DRC marker, 4 LVS shorts
     - 527,204 um2 routed
   * - release-2
     - 34672d2
     - a release run with the met1 adjustment at 0.35, stopped by its global route (32 overflow after 60 iterations)
     - not read
     - not read
     - not read
     - 32
     - not run
     - not read
   * - final-6
     - 8e61934 (branch ``closure``)
     - release-3's placement with the side cut of wrapped register groups: tree step passes the clock report (clk_dac 3.499 ns); global route stopped after the hold repair (``GRT-0232``, two GCells at window B's top edge)
     - +0.036 (after global-route repair)
     - 0
     - not read
     - 0 at the first route, 2 in the last incremental route
     - not run
     - not read
   * - final-7
     - 807b5f3 (branch ``closure``)
     - final-6 with scan chains ending on no synchronizer stage and no antenna round: tree step clk_dac 3.556 ns; global route stopped after the design repair (``GRT-0232``, same row at window B's top edge)
     - not read
     - not read
     - not read
     - 0 at the first route
     - not run
     - not read
   * - final-8
     - d079a7b (branch ``closure``)
     - final-7 with the windows' top edges 1.04 um above a GCell line: global route passed (tree step clk_dac 3.503 ns); detailed route 0 violations at pass 35; routed database kept with the router's patches (``final-9.rst``); routed clk_dac insertion 3.471 ns
     - -0.043 (sign-off, ss; 1 endpoint)
     - -0.04
     - +0.117 (ff)
     - 0
     - 0 (fill in the GDS); LVS and routing clean
     - 526,272 um2, 82.9% with macros
   * - final-9
     - 583b11c (branch ``closure``), detailed route kept before extraction as c72bc97 does
     - final-8's clocked database; antenna repair on the global route (127 jumpers, 1,040 diodes, 454 to 83 nets); detailed route 1 violation at its limit of 36 passes; 206 antenna nets routed; routed clk_dac insertion 3.519 ns
     - +0.036 (sign-off, ss)
     - 0
     - +0.126 (ff)
     - 0
     - 0 (fill in the GDS); 1 met1 short in routing and LVS
     - 528,875 um2, 83.0% with macros
   * - antenna probes
     - d079a7b with the repair in ``flow/route_post.tcl`` (3 or 4 threads)
     - final-8's global route again with layer jumpers, a slew margin, or jumpers and diodes (``antenna.rst``)
     - +0.01 to -0.10 (after global-route repair)
     - 0
     - +0.12 to +0.15
     - 0
     - not run
     - not read
   * - read-offset probe
     - 57e3281 with read offsets of -0.5 ns (3 threads); now commit b19b782 on branch ``schedule``
     - final-10's placement to the global route: every read port within 0.16 ns of its offset at the tree step, clk_dac 3.497 ns (``clock-tree.rst``)
     - +0.065 (after the antenna repair)
     - 0
     - +0.110
     - 0
     - not run
     - not read
   * - final-10, final-11
     - a450e25; b19b782 (branch ``schedule``)
     - detailed route, lost with the machine before it ended (``final-12.rst``)
     - -0.207 (final-10, global route after the diodes)
     - not read
     - not read
     - 0
     - not run
     - not read
   * - final-12
     - 18f5818, clean clone, 8 threads
     - global route (the detailed route was stopped at 102 violations after pass 18, ``final-12.rst``)
     - +0.065 (after the antenna repair)
     - 0
     - +0.110
     - 0
     - not run
     - not read
   * - final-13
     - 5ea1aac from the placement of 6bf1d0f, 8 threads on 7 cores
     - stopped in the global route's reroute after the diodes with ``GRT-0232`` (margins in the repair after global routing); the tree step put ``u_window_a``'s write port 0.501 ns late
     - +0.003 (before the diodes)
     - 0
     - not read
     - 0 before the diodes
     - not run
     - not read
   * - pB2
     - 5ea1aac with no repair margin after global routing (now 63c317d), 4 threads
     - final-13's clocked database to the global route: 23 slew pins over at ss, 17 register clock pins over 150 ps at tt (``final-12.rst``)
     - -0.006 (after the antenna repair)
     - 0
     - +0.133
     - 0
     - not run
     - not read
   * - pH, pH2
     - 18f5818 with the tree changes of 9b4ca94 and 6bf1d0f (2 threads; 1 and 3)
     - final-12's placement to the tree step (pH, pH2) and the global route (pH2): register clock pins over 150 ps at tt 22 and 0 at the tree step; pH2's global route overflowed (``clock-tree.rst``, ``final-12.rst``)
     - not read
     - not read
     - not read
     - 63 (pH2)
     - not run
     - not read
   * - pH3
     - a9036fd (3 threads)
     - final-13's placement to the global route with a hang allowed on the clock pin's net: every scheduled pin within 0.18 ns of its offset at the tree step (``final-12.rst``)
     - -0.058 (after the antenna repair)
     - 0
     - +0.130
     - 0
     - not run
     - not read
   * - final-14
     - 89dda4b, clean clone, 8 threads, detailed route cut to 11 passes and its repair's to 5 on the command line
     - sign-off stage reached; detailed route 909 violations after 11 passes, then the antenna round's 572 diodes left 3,288 (``final-14.rst``)
     - -0.058 (global route after the antenna repair)
     - 0
     - +0.130 (global route)
     - 0
     - not read (3,288 detailed-route violations)
     - not read
   * - pD
     - 89dda4b on pH3's global route, 7 threads, 15 passes, no antenna round
     - sign-off: every timing item passes in both modes; 161 routing violations, 174 antenna nets, clk_dac insertion 3.654 ns (``final-14.rst``)
     - +0.027 (sign-off, ss)
     - 0
     - +0.121 (ff)
     - 0
     - 34 markers (fill in the GDS), 161 routing violations, 9 LVS shorts
     - 535,160 um2 (sign-off cell area)
   * - final-15
     - fd1093f, clean clone, 8 threads to the global route and 14 after it
     - detailed route to 0 violations after 28 passes in 3 h 28 min; sign-off: routing, DRC and LVS clean, every timing item passes in both modes; 174 antenna nets, 224 slew pins, 3 clock slew pins at tt, clk_dac insertion 3.664 ns (``final-15.rst``)
     - +0.035 (sign-off, ss)
     - 0
     - +0.120 (sign-off)
     - 0
     - clean (fill in the GDS), 0 routing violations, LVS clean
     - 535,160 um2 (sign-off cell area)
   * - pA1, pA2
     - fd1093f's global route with three rounds of diodes (pA1) or a 15% ratio margin (pA2), 4 and 3 threads
     - global route only: antenna nets after the repair 22 (1,707 diodes) and 83 (1,521 diodes), against 79 (1,078) (``final-15.rst``)
     - -0.058 and +0.022 (after the antenna repair)
     - 0
     - +0.083 and +0.073
     - 0
     - not run
     - not read
   * - pC1 to pC6
     - tree-step changes on final-14's placement: leaf buffers at their registers, a write-port aim, a hub buffer, a second tap level, shared pin buffers, a balancer take-back (1 thread)
     - tree step only (pC3 also globally routed); none lowered clk_dac's latest arrival (``final-15.rst``)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - pE2, pE3
     - 793e14e and 5303958, a full repair round on a copy of final-15's detailed route (14 threads)
     - routed-database round: clock repairs, design and timing repair, 123 and 157 nets rerouted; guides from an incremental global route (pE2) or boxes over the pins (pE3); both stopped in their detailed route (``routed-eco.rst``)
     - -0.102 before (the flow's extraction, ss and ff)
     - not read
     - +0.029 before
     - not run
     - 2,338 after 5 passes (pE2), 6,010 after 2 (pE3)
     - not read
   * - pE5
     - acdb908, a clock round on a copy of final-15's detailed route, with guide boxes and with the incremental global route of 15ea5cf (7 threads each)
     - routed-database round: the clock repairs alone, 20 cells, 27 nets rerouted; not kept (``routed-eco.rst``)
     - -0.102 (the flow's extraction, incremental route)
     - not read
     - -0.069
     - not run
     - 170 after 12 passes (incremental route), 504 after 12 (boxes)
     - not read
   * - pE6
     - the code of ff9b240, the clock round on a copy of final-15's detailed route, inherited guides (7 threads)
     - routed-database round: the clock repairs alone, 20 cells, 27 nets rerouted; not kept (``routed-eco.rst``)
     - -0.102 (the flow's extraction)
     - not read
     - -0.088
     - not run
     - 87 after 12 passes
     - not read
   * - pF1, pF2
     - 95069d2 (pF2 without the leaf buffers, in the probe's copy), the clock round on a copy of final-15's detailed route, its detailed route run again in the session after each ``DRT-1231`` stop (7 threads each)
     - routed-database round: 87 (pF1) and 20 (pF2) violations reported after 12 passes; the router's own check of each written database, read in a session of its own, finds none of them, only the 3 li1 notches that final-15's detailed route has too (``routed-eco.rst``)
     - -0.102 (the flow's extraction)
     - not read
     - -0.088 (pF1), +0.029 (pF2)
     - not run
     - 3 li1 notches by ``drt::check_drc``, as final-15
     - not read
   * - pF4, pF5
     - 95069d2 with the three reset nets' wires off before the first detailed route (probe setting), the clock round with and without the leaf buffers (4 threads each)
     - routed-database round, one detailed route per session: 175, 42, 28, 18, 18, 0 (pF4, not kept for hold) and 94, 15, 5, 0 (pF5, kept) (``routed-eco.rst``)
     - -0.102 (the flow's extraction)
     - not read
     - -0.088 (pF4), +0.029 (pF5)
     - not run
     - 0 reported by the router
     - not read
   * - pF3
     - 95069d2, an antenna round on a copy of final-15's detailed route (7 threads)
     - 579 diodes on 174 nets, every other cell locked; 5,712, 2,916, 2,938 violations reported after a route run again in the session twice (stopped), so not judged (``routed-eco.rst``)
     - not read
     - not read
     - not read
     - not run
     - not judged
     - not read
   * - fin16, fin16b, fin16c
     - c860703, 1f6aad6 and 2643271, ``make eco-rounds`` on a copy of final-15's stage databases in a clean clone (14 threads)
     - routed-database rounds, one detailed route per session: the clock round routed clean each time (0 after 6 passes); the timing round after it routed clean in 13 and 10 passes but took setup to -4.296 and -1.200 ns through a weak repeater in a 1,500 um address net; no round kept (``routed-eco.rst``)
     - -1.200 (fin16c's timing round, the flow's extraction)
     - not read
     - +0.090
     - not run
     - 0 reported by the router
     - not read
   * - fin16d, fin16e
     - 5ca3448 and 6b05af5, ``DPR_ROUTED_ROUNDS=timing make eco-rounds`` on the same copy (14 threads)
     - one timing round: fin16d stopped on ``DRT-0222`` at four leaf buffers left with no load; fin16e routed clean in 13 passes, setup -0.102 to +0.043 ns and 188 to 55 rule misses on the flow's extraction, hold -0.061 ns, not kept (``routed-eco.rst``)
     - +0.043 (the flow's extraction)
     - not read
     - -0.061
     - not run
     - 0 reported by the router
     - not read
   * - grt-adjust
     - a5cead2 and 34672d2, other layer adjustments (4 threads)
     - release-1's and release-2's clocked databases routed globally with other layer adjustments (``routability.rst``); the row gives 0.35 on met1 on release-1's
     - +0.02 (after global-route repair)
     - 0
     - not read
     - 0
     - not run
     - not read
   * - final-16 attempts 1 and 2
     - 9eccd86 and 5f43efc, the repaired RTL (8 threads)
     - global route only: 81 over after 60 iterations (attempt 1), then no overflow with the whole gap between window B and the template blocked, where the reset pins' bound failed on the hold repair's delay cells (``final-16.rst``)
     - +0.006 (attempt 2, after the antenna repair)
     - 0
     - +0.002
     - 81, then 0
     - not run
     - not read
   * - final-16
     - 32f6640 to the detailed route (8 threads to the global route, 14 after), the reroute round of d3bafeb
     - detailed route 1 violation after 50 passes in 1 h 58 min, clean after the reroute round; sign-off: routing, DRC and LVS clean, setup -0.074 ns at 6 endpoints; 169 antenna nets, 116 slew pins, 17 clock slew pins at tt, clk_dac insertion 3.634 ns (``final-16.rst``)
     - -0.074 (sign-off, ss)
     - -0.246
     - +0.098 (sign-off)
     - 0
     - clean, fill in the GDS
     - 537,970 um2 (sign-off cell area)
   * - final-15 tree step again
     - fd1093f (7 threads), for comparison with final-16's
     - tree step only: idle over sustained 13.3% tt and 14.9% ss on placement parasitics (final-16's tree step: 15.6% and 17.2%); clk_dac 54 branches under one tap level (final-16: 60 under two) (``final-17.rst``)
     - not read
     - not read
     - not read
     - not run
     - not run
     - 530,284 um2 after the tree
   * - final-17 attempts 1 to 3, probe
     - b2f7e4f, f76e960 (8 threads), the stale-end repair with the read-path move and the tree changes
     - global route: no overflow after 15 to 18 iterations, then the reroute after the stage's design repair stopped with ``GRT-0232`` (also with ``-allow_congestion``); without the read-path move the first route left 40 over (``final-17.rst``)
     - +0.104 (flow, tree step)
     - 0
     - +0.150 (flow, tree step)
     - 0, then the stop
     - not run
     - 528,750 um2 after the tree
   * - final-17
     - f76e960 with met2 derated by 5% (40f3502), 8 threads to the global route, 14 after
     - global route: no overflow after 15 iterations, 49 antenna nets after the repair, placed utilization 60.1%; detailed route 3,441 violations after 10 passes in 2 h 18 min, against final-16's 886, and no result (``final-17.rst``)
     - +0.039 (flow, global route)
     - 0
     - +0.108 (flow, global route)
     - 0
     - no result
     - 531,430 um2 after the global route
   * - final-18 probes t1 to t6
     - 8e1de8b to 570afa0 (8 threads), final-17's tree step
     - global route at met2 0.15 and 0.10 with the repairs in the hook: overflow left by the reroutes refused by the antenna repair (t1), a bank address net round the template (t2, setup -0.529 ns), the diodes' reroute not ending (t4), setup -0.298 ns (t5), +0.086 ns with a second timing repair (t6) (``final-18.rst``)
     - see record
     - not read
     - see record
     - 0 to 1
     - not run
     - not read
   * - final-18
     - e2bbda4 (met2 0.12), final-17's tree step, 8 threads to the global route, 14 after
     - global route: no overflow, 71 antenna nets after the repair, placed utilization 60.0%; detailed route 4,302 violations after 7 passes, 2,541 of 5,994 after five in the pocket at the east pins, stopped (``final-18.rst``)
     - +0.058 (flow, global route)
     - 0
     - +0.124 (flow, global route)
     - 0
     - no result
     - 530,759 um2 after the global route
   * - final-19 probe 19a
     - 429a618 with ``DPR_EAST_PIN_BAND=60`` (8 threads)
     - tree step: 26 register clock pins over 150 ps at tt; global route: the area step stopped OpenROAD (signal 11) (``final-19.rst``)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - final-19
     - 429a618 (8 threads to the global route, 14 after)
     - detailed route clean after 43 passes in 3 h 7 min; sign-off FAIL (ir source points), and SIGNOFF OPEN on the same stages rerun with the current outline's feed points (commit 4b96b2a, ir 0.18%), open: setup -0.310 ns at 2 endpoints, 170 antenna nets, 3 clock slew pins (818.51 ps), 233 slew pins; power ratio 13.2% tt, 14.7% ss; utilization 60.0% (``final-19.rst``)
     - -0.310 (sign-off)
     - -0.386
     - +0.116 (sign-off)
     - 0
     - 0 (clean)
     - 530,434 um2 after the global route
   * - final-20
     - 6063b60 (rounds at 14 threads)
     - final-19's detailed route with two timing rounds (the first at 9fcc00a through ``make eco-rounds``, the second by hand), each routed clean; SIGNOFF FAIL only on the pending rows of final-19's setup and clock-slew misses, which nothing fails under; slack and clocks pass with them removed; open: 173 antenna nets, 88 slew and 2 capacitance pins at ss; clk_dac insertion 3.939 ns; power ratio 13.1% tt, 14.6% ss; utilization 60.0% (``final-20.rst``, ``routed-eco-19.rst``)
     - +0.065 (sign-off)
     - 0
     - +0.116 (sign-off)
     - 0 (final-19's)
     - 0 (clean)
     - 533,191 um2 routed, 60.0%
   * - s5 (probe)
     - ee0f591 (rounds at 14 threads, the last at 5)
     - final-20's routed database with a clock round that splits clk_dac's trunk and four taps, then three timing rounds (at 81182ab, 7496e2b and ee0f591); each routed clean; clk_dac insertion 3.545 ns, skew 0.510 ns, every scheduled port within 0.132 ns, 170 antenna nets, 54 rule misses (flow); not taken to sign-off (``routed-eco-20.rst``)
     - -0.027 (flow)
     - not read
     - +0.053 (flow)
     - not read
     - not run (detailed route 0 violations)
     - not read

The overflow of place-16 comes from a global route of its placed database on met1 to met4, made to judge routability and not part of the flow.
Routed figures of final-1 are from ``signoff run`` on the routed database with extracted parasitics; its TNS is the sum over the 58 failing endpoints.
The grt rows are global routes of the clocked database made to judge a floorplan change, with their tree-step slack; ``routability.rst`` gives each change.
The records of the deciding runs are in ``place-16.rst``, ``place-12.rst``, ``floorplan-ring.rst`` (the floorplan probes, one row here), ``final-1.rst``, ``routability.rst``, ``final-2.rst``, ``final-3.rst``, ``clock-tree.rst`` (the tree probes, no rows here), ``final-4.rst``, ``final-5.rst``, ``release-1.rst``, ``release-3.rst``, ``final-6.rst``, ``antenna.rst`` (the antenna probes), ``final-9.rst`` (final-8 and final-9 routed), ``final-12.rst`` (final-10 to final-13 and their probes), ``final-14.rst`` (final-14 and pD, the first routed databases of the current flow) ``final-15.rst`` (final-15, the current flow routed to its end, and the probes beside it) ``routed-eco.rst`` (the repair rounds on final-15's detailed route) ``final-16.rst`` (the layout of the repaired RTL), ``final-17.rst`` (the stale capture end, and final-16's losses traced), ``final-18.rst`` (the global route's repairs and met2's derating), ``final-19.rst`` (the east pin band), ``routed-eco-19.rst`` (final-19's losses after the detailed route traced, and the repair rounds on it) ``final-20.rst`` (final-19 with two timing rounds) and ``routed-eco-20.rst`` (the drive split on final-20's routed database, and final-20's rounds rerun in one piece).
