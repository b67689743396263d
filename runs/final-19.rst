final-19: the east pin band kept free of logic
==============================================

final-19 lays out the RTL of commit 6767be1 with the flow of commit 429a618: final-18's global-route stage (``runs/final-18.rst``) and a soft blockage over the east end of the channel between the surface and window B, 100 um wide along the scan and DAC-y pins (``flow/macros.tcl``, ``DPR_EAST_PIN_BAND`` in ``flow/floorplan.mk``).
Its synthesis result is final-17's (the same RTL and synthesis inputs). Its stages from the floorplan to the global route ran at commit a83b8c3 with ``DPR_EAST_PIN_BAND=100`` on the command line, the value that commit 429a618 made the default (429a618 changes nothing else but a comment), at 8 threads on cores 7 to 14; the detailed route and the stages after it ran at 14 threads on cores 0 to 13.

The pocket and the band
-----------------------

The blockage is soft, like the flow's other channel blockages: the global placer puts no logic there, and the port registers (which the placement pulls to their pins), the port buffers and the repair buffers are still legalized there.
Two widths were run side by side from the floorplan to the global route:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - figure
     - final-18 (no band)
     - 19a (60 um)
     - 19b, final-19 (100 um)
   * - pocket x 1,880 to 1,940 um, y 435 to 505 um, after global placement
     - 418 cells, 66.5%
     - 36 cells, 13.2%
     - 25 cells, 12.0%
   * - 40 um bins over 70% of cells after global placement
     - 171
     - 169
     - 179
   * - register clock pins over 150 ps at tt, tree step (placement parasitics)
     - 0 (worst 126 ps)
     - 26 (worst 207.8 ps, two clk_dac leaf nets)
     - 0 (worst 139 ps)
   * - idle over sustained power, tree step (placement parasitics, final-16's activity)
     - 13.1% tt, 14.7% ss
     - 13.4% tt, 14.9% ss
     - 13.1% tt, 14.6% ss
   * - global route
     - see ``final-18.rst``
     - the area step's ``remove_buffers`` stopped OpenROAD (signal 11 in ``GlobalRouter::removeNet``)
     - no overflow; setup -0.461 ns after the second route, +0.122 ns after the timing repair and -0.061 ns after the antenna repair (129 nets given 137 jumpers, 1,020 diodes, 72 nets left); hold +0.146 ns
   * - logic cells on the global route
     - 530,759 um2, 60.0%
     - none
     - 530,434 um2, 60.0% (PASS); the pocket 12.5%

final-19 takes 19b.
The setup lost in the antenna repair (0.18 ns) is on the flow's global-route parasitics; no repair follows the diodes in the stage (``runs/antenna.rst``).

Detailed route
--------------

The detailed route ran from 08:35 to 11:42 UTC at 14 threads (11,228 s) and ended with no violation after pass 43.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - violations after each pass
   * - final-19
     - 53,464, 38,298, 37,382, 13,975, 5,572, 2,645, 1,979, 1,534, 1,212, 967, 455, 391, 282, 198, 148, 107, 107, 207, 116, 74, 16, 12, 9, 9, 9, 9, 8, 8, then 6 to 5 until pass 42, 0 (pass 43)
   * - final-18
     - 54,862, 41,679, 38,776, 15,691, 8,461, 5,994, 4,302 (stopped)
   * - final-16
     - 50,308, 37,250, 35,401, 11,647, 4,204, 2,648, 1,655, 1,205, 1,039, 886, ... 1 (pass 49)

The router's report after pass 5 holds 2,645 violations: 1,611 in the central region (x 1,000 to 1,400 um, y 700 to 1,000 um), none in the pocket at the east pins (final-18: 2,541), 88 at the dwell registers' midpoint and 946 elsewhere; the last five (pass 40) were met1 shorts at x 1,205 to 1,231 um, y 856 to 882 um.
The flow's finish (fill, GDS), the name ECO (no net renamed), ``signoff run signoff/dpr.toml --record``, ``make project-checks``, ``make handoff-views top-load top-load-bad`` and ``make images`` followed on commit 429a618's files, the last three side by side with the sign-off.

Sign-off
--------

``signoff run signoff/dpr.toml --record`` (11:46 to 12:28 UTC)::

    SIGNOFF FAIL dpr (not signed off): 24 passed; failed: ir; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - class
     - final-19
     - final-16
   * - routing, DRC, LVS
     - clean
     - clean
   * - slack
     - setup -0.310 ns at ss in func mode, 2 of 19,938 endpoints (``u_bank0_hi.u_macro/dout1[10]`` to ``u_sequencer.dwell_count[10]``, 0.386 ns in all); hold +0.116 ns; every other item passes
     - setup -0.074 ns, 6 endpoints; hold +0.098 ns
   * - ir
     - error: the power sources of ``signoff/dpr.power.toml`` at (1,954.88, 1,534.08) and (1,954.88, 1,547.68) um on met5 lie on no wire of VDD and VSS: the table held the east strap ends of final-16's outline (die 1,955.68 um wide), and final-19's die is 1,953.38 um wide, since the outline follows the synthesized cell area of the current RTL
     - 0.18%
   * - antenna
     - 170 nets
     - 169 nets
   * - clocks
     - 26 of 28 items pass; clock slew at tt over 150 ps at 3 of 7,656 pins, worst 818.51 ps at ``u_reg_reset_sync.stage_meta``
     - 17 pins, 358.86 ps
   * - electrical
     - 233 slew pins at ss (worst ``ANTENNA_421/DIODE`` 1.257 ns), 4 capacitance pins at ss (worst ``u_window_a.u_macro/dout1[2]`` 64.95 fF), 19 slew and 3 capacitance pins at tt, 1 capacitance pin at ff
     - 116 slew pins, 2 capacitance pins at ss
   * - power
     - 77.07 mW on the workload at tt
     - 77.80 mW

Project checks (``make project-checks``: FAIL): scan shift through all eight chains PASS, the four-state simulation PASS, HOLD BUFFERS PASS, the floorplan check PASS with placed utilization 60.0%, and ``POWER RATIO PASS: idle over sustained standard-cell power 13.2% typical, 14.7% slow, limit 15.0%`` (final-16: 15.8% and 17.4%).
The clock report at ss fails four figures: clk_dac's insertion 3.979 ns against 3.5 (final-16: 3.634), ``u_bank1_lo.u_macro/clk1`` 0.234 ns past its -0.50 ns schedule, and the write ports of ``u_window_b`` and the template 0.227 and 0.274 ns early; skews pass (clk_dac 0.363, clk_adc 0.480, clk_pat 0.231, clk_reg 0.565 ns).
Hand-off: every view written, TOP LOAD PASS, and the moved-pin case rejected.

Against final-16 and final-15
-----------------------------

- idle power ratio: met (13.2% tt, 14.7% ss), the mend of the tree's free groups holding on the routed database.
- placed utilization: met (60.0%).
- clock slew at tt: 3 pins over, as final-15, but the worst is 818.51 ps at a reset synchronizer of clk_reg, worse than final-15's 207.5 ps; traced in ``routed-eco-19.rst``.
- setup: missed by 0.310 ns on a bank read path into the dwell count, worse than final-16; the global route's figure had been -0.061 ns after the antenna diodes; traced in ``routed-eco-19.rst``.
- routing, DRC, LVS, hold, hold buffers, scan, hand-off: met. Antenna nets 170 (final-16: 169), slew pins 233 (116), clk_dac insertion 3.979 ns (3.634) and the two early write ports are worse than final-16's.
- IR: the sign-off item stopped on its source points, which were final-16's outline's east strap ends (see the table above); the table is now written from the current outline, and ``make ci`` compares it with the placed grid (``make power-sources-check``).

Sign-off with the current outline's feed points
-----------------------------------------------

The flow ran again from a clean clone of commit 8e929f4 (``taskset -c 0-13 make final``, 00:14 to 04:52 UTC): commits b55b18e to 4b96b2a change no flow input, so its stages are final-19's.
Every figure it printed matched final-19's: 1,020 diodes, setup -0.461, +0.122 and -0.061 ns and hold +0.146 ns on the global route, and the detailed route's violations pass for pass to 0 after pass 43, in 3 h 48 min (13,688 s) at 14 threads, one of whose cores ran ``make ci`` (00:40 to 02:15 UTC) for its first 77 minutes.
The checkout then moved to commit 4b96b2a, whose ``signoff/dpr.power.toml`` holds the east strap ends at x 1,952.58 um, and the name ECO (no net renamed), ``signoff run signoff/dpr.toml --record``, ``make project-checks`` and ``make handoff-views top-load top-load-bad`` ran on it side by side (04:52 to 05:46 UTC)::

    SIGNOFF OPEN dpr (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

ir passed: a static drop of 0.18% (3.28 mV) on the worst rail, fed at the 112 VDD and 114 VSS points of the table, at 77.07 mW on the workload at tt with the macros' power an estimate; the die is 1,953.38 by 1,567.68 um (3,062,275 um2).
Every other item gave final-19's figures: setup -0.310 ns at 2 endpoints, hold +0.116 ns, 170 antenna nets, 3 clock slew pins at tt (worst 818.51 ps), 233 slew and 4 capacitance pins at ss, DRC and LVS clean, 18 bench items, coverage and mutants passing.
The project checks failed as final-19's did, on the clock report at ss alone (clk_dac's insertion 3.979 ns and the same three ports), with scan shift, the four-state simulation, the hold buffers, the power ratio (13.2% tt, 14.7% ss) and the floorplan check (60.0%) passing; the hand-off passed (TOP LOAD PASS, the moved pin rejected).

Open
----

- final-19 is not signed off: setup, antenna, clock slew, electrical and the clock report stay open. Their causes, the reset-order bounds read on this database, and the repair rounds on it are in ``routed-eco-19.rst``.
- The tree-step and global-route figures above are on placement and global-route parasitics, and the power figures use the activity files of final-16's workload run.
