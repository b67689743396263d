final-5: the designed clock trees routed in detail
==================================================

This run took final-4's clocked and globally routed database through detailed routing, the repair rounds of ``flow/eco.tcl`` and the antenna repair with every other cell locked, with the flow of commit 96f2cab at 8 threads.
Its global route was rebuilt from the checkout and came out byte-identical to final-4's (``5_1_grt`` sha1 936f84b63cdafc76777d): no overflow after 34 iterations, setup -0.04 ns and 85 slew misses in the stage's metrics.

Antenna repair on the global route
----------------------------------

final-3 repaired its antennas after detailed routing, and the flow's diodes restarted its detailed route at 32,487 violations.
Repair on the global route was tried first here, on final-4's global route, where 521 nets (603 pins, 414 of them on met3) break the rule.
Each attempt changed one thing that the previous one showed:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - repair on the global route
     - result
   * - ``repair_antennas`` with a 30% margin, 5 rounds
     - 2,742 diodes in the first round; the reroute was still in its maze stage after 28 minutes, stopped
   * - the same with ``-allow_congestion``
     - rounds of 2,742 and 1,221 diodes left 88 nets; a third round's 660 diodes could not be legalized beside the dac_x port registers (DPL-0036). With two rounds, the detours took setup from -0.04 to -2.42 ns (a reset input to a bank address through a 0.43 pF wire of 3.1 mm for a 0.33 mm span) and the slew misses from 85 to 1,699, so the run was stopped at its first detailed-route pass
   * - one round, every other cell locked (probe, 4 threads)
     - the reroute of the repaired nets ended with GRT-0232 (congestion too high) after 22 minutes
   * - one round, every other cell locked, ``-allow_congestion`` (probe, 4 threads)
     - 84 s; 70 nets left, setup -0.017 ns, but 795 slew and 25 capacitance misses from detours

The slack and slew figures after repair were read from the stored global route (``estimate_parasitics -global_routing`` after ``read_db``), which gives final-3's stage figures exactly (-0.17 ns, 129 slew misses).
A probe that read the route back from the guide file instead found only 22 faulty nets, so guide files do not stand in for the stored route.
The route has no spare track for the repaired nets, so the faults are repaired after detailed routing by ``flow/eco.tcl``, which locks every placed cell around ``repair_antennas``: on r3's routed database this placed 1,625 diodes in free sites (median 9.5 um from their pin, 90% within 80 um, at most 216 um) and moved no other cell.

Detailed routing and the repair rounds
--------------------------------------

Detailed routing with no iteration cap reached 0 violations in 32 passes (52,943 at pass 0, 38,616 after the first, 1,100 after the ninth), in 2 h 20 min at 8 threads.
The hotspots that final-3 left to its last passes did not hold it up here.

``flow/eco.tcl`` then timed the routed database with extracted parasitics (both corners of the flow loaded)::

    eco: round 1, setup -0.647 ns, hold 0.086 ns, 562 slew and capacitance misses

Its first round found 216 slew and 17 capacitance misses, resized 135 cells and inserted 27 buffers on 232 nets; the setup repair then saw 10 failing endpoints at -0.162 ns (sequencer dwell registers) and resized 16 cells to an estimated +0.056 ns, with no hold miss.
177 cells were legalized with every other cell locked, and the wires of 489 nets were taken off and routed again: that detailed route began at 11,344 violations and reached 3 or fewer after about 70 minutes.
The second round then read::

    eco: round 2, setup -4.456 ns, hold 0.085 ns, 269 slew and capacitance misses

so the reroute of the first round's nets had made setup worse by 3.8 ns somewhere; the second round's setup repair could not rebuffer the reset input's buffer (``input163``, RSZ-0075), which drove the -2.42 ns detour of the antenna attempts, and ended at an estimated +0.014 ns with one endpoint left (dwell_count[5]). It resized 48 cells, inserted 18 buffers and rerouted 144 nets (5,148 violations at that route's pass 0).
The path behind the -4.456 ns was not read before this record.
The second round's detailed route was at 69 violations after 13 passes when the run was stopped to land, so the third timing read, the antenna repair, fill, GDS, ``signoff run`` and the project scripts did not run, and no routed database was written (the hook runs before the stage writes; ``flow/eco.tcl`` now writes ``5_2_route_drt.odb`` first).

Probe: the bank read offset at its limit
----------------------------------------

The count-load path (bank read data to the sequencer's dwell count, which may not be split) was final-4's worst setup path at global route.
A probe on final-4's placement (4 threads) moved the bank read offset from -0.4 to -0.5 ns, the early limit of the schedule, and changed nothing else:
setup at global route met (0.00 ns, no failing endpoint, against -0.04 ns), 110 slew and 6 capacitance misses before detailed routing (85 and 8), and 114 hold buffers at global routing (48).
The bank read ports arrived 0.52 to 0.69 ns early at ss (within 0.2 ns of their offset), and their read-data hold windows stayed positive: 0.277 ns or more at ss and 0.754 ns or more at ff.
clk_dac's insertion went from 3.514 to 3.534 ns.
The probe was not routed in detail; final-5 keeps the offset of -0.4 ns.
