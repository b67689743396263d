final-18: final-17's tree step through a new global route
=========================================================

final-18 lays out the RTL of commit 6767be1 (the capture's stale end mended, ``runs/final-17.rst``) with final-17's placement and tree step and a global-route stage whose repairs, second route and area step are new (commits 8e1de8b to e2bbda4).
Its stages up to the tree step are final-17's (commit f76e960, whose stage inputs are those of e2bbda4), copied into the run's folder with their input marks; the global route ran at commit e2bbda4 at 8 threads and the detailed route and the stages after it at 14, on the machine's cores 0 to 13.
A rebuild from synthesis at commit 7ba3c79 (same stage inputs up to the tree step) gave placed databases with the same hashes as final-17's and a tree-step database with the same cells, masters and locations in another order.

The global route
----------------

final-17's detailed route, on a global route with met2 derated by 5%, converged far more slowly than final-16's at 15%: its report after pass 5 held 6,337 violations against final-16's 2,648, with twice final-16's counts in the central region (x 1,000 to 1,400 um, y 800 to 1,000 um), 215 at the dwell registers' midpoint (x 700 to 800 um, y 400 um) and 1,973 in one pocket between the surface and window B (x 1,890 to 1,930 um, y 440 to 500 um), where the fit's divider logic stood at 75% density on the global route (final-16: 66%).
At 15% the stage's own reroute after its design repair stopped (``GRT-0232``) on one track over at the mouth of the gap between ``u_bank1_hi`` and the template (x 1,416 to 1,467 um).
That gap is the way from the central region to the north channel for the register port's nets, the template's write port and the north banks' write ports: on final-17's global route 157 nets joined cells north-east of it to cells south of it.

The probes started from final-17's tree step, each in a copy of its folder:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - probe
     - global-route stage
     - result
   * - t1
     - met2 0.15; the flow's repairs in ``flow/route_post.tcl`` with their reroutes ending even with overflow (``-allow_congestion``)
     - setup +0.146 ns after the timing repair; one gcell one track over (x 1,463 to 1,470 um, y 1,083 to 1,090 um, at the template's edge); then ``repair_antennas`` refused the route with overflow (``GRT-0045``)
   * - t2
     - met2 0.10, the flow's own repairs
     - no overflow; setup +0.049 ns after the timing repair, -0.529 ns after the antenna repair: the bank address net ``net7036`` (``bank0_addr[8]``'s repeater to the north channel) was routed round the template, 1,877 um of guides against about 520 through the gap
   * - set_global_routing_region_adjustment
     - probe of a region adjustment of met2 for the gap alone
     - met2's capacity rose from 257,566 to 4,581,322 with an adjustment of 0 or 0.3 on a region: the command does not serve, and was left out
   * - t4
     - t1, then a whole second route with the stage's congestion iterations, then the antenna repair
     - second route with no overflow after 32 extra iterations, setup +0.063 ns; the reroute of 1,736 nets after 1,045 diodes had not ended after about 20 minutes (26 rounds of its reroute) and was stopped
   * - t5
     - t4 at met2 0.10
     - no overflow; setup -0.295 ns after the second route, -0.298 ns after the antenna repair
   * - t6
     - t5 with the timing repair again after the second route
     - setup +0.086 ns, hold +0.123 ns after the antenna repair, 50 antenna nets
   * - t6b (final-18)
     - t6 at met2 0.12
     - no overflow; setup -0.150 ns after the second route, +0.134 ns after the timing repair and +0.058 ns after the antenna repair; hold +0.124 ns; 129 jumpers on 113 nets and 1,064 diodes, 71 antenna nets left (final-16: 68)

final-18 takes t6b, the largest derating of met2 with which every reroute ended: ``flow/route.mk`` sets met2 to 0.12 and ``SKIP_INCREMENTAL_REPAIR``, and ``flow/route_post.tcl`` runs the area step, the design and timing repairs with their reroutes, the whole second route (which stops the stage on any overflow), the timing repair again and the antenna repair.

Placed utilization
------------------

final-17's global route held 531,430 um2 of logic cells, 60.1% of the core less the macros and their halos against ``scripts/check_floorplan.tcl``'s 60%.
The global route's area step (``flow/spare_buffers.tcl``, shared with the area round on the routed database) takes out, before the design repair, the buffers that drive one sink over 80 um of nets at most with at least 1 ns of setup and 0.5 ns of hold slack on global-route parasitics; the design repair then puts back what a rule needs.
On final-18 it took out 277 buffers (1,446 um2); the design repair after it found 117 slew and 18 capacitance misses (t2 without the step: 84 and 16) and added 116 buffers, and the logic cells came to 530,759 um2, 60.0% (PASS).

Detailed route
--------------

The detailed route started at 05:58 UTC at 14 threads and was stopped at 07:34 UTC in its eighth pass, since it followed final-17's course and not final-16's:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - violations after each pass
   * - final-18
     - 54,862, 41,679, 38,776, 15,691, 8,461, 5,994, 4,302
   * - final-17
     - 57,723, 42,209, 40,363, 16,854, 9,273, 6,337, 4,672, 4,058, 3,762, 3,441
   * - final-16
     - 50,308, 37,250, 35,401, 11,647, 4,204, 2,648, 1,655, 1,205, 1,039, 886, ... 1 (pass 49)

The router's report after pass 5 places the violations (counts in boxes of the die, um):

.. list-table::
   :header-rows: 1
   :widths: 16 12 20 20 16 16

   * - run
     - all
     - central region (x 1,000 to 1,400, y 700 to 1,000)
     - east pocket (x 1,850 to 1,950, y 400 to 540)
     - dwell midpoint (x 700 to 950, y 450 to 530)
     - elsewhere
   * - final-16 (met2 0.15)
     - 2,648
     - 2,081
     - 1
     - 0
     - 566
   * - final-17 (met2 0.05)
     - 6,337
     - 2,314
     - 2,273
     - 276
     - 1,474
   * - final-18 (met2 0.12)
     - 5,994
     - 1,990
     - 2,541
     - 234
     - 1,229

met2's derating was not what held final-17 back: the central region came back to final-16's count, and the difference lies in a pocket at the east edge between the surface and window B, where the scan and DAC-y pins stand (y 434 to 535 um).
final-17's placement, which final-18 keeps, filled it with the fit's divider and warp logic beside the DAC-y port registers and output buffers: 473 cells, 81% of the area in x 1,880 to 1,940 um and y 435 to 505 um on the global route (final-16: 418 cells, 71%; 66% already after global placement).
The dwell registers' midpoint (``flow/read_paths.tcl``) adds a smaller cluster.

Unchecked and open
------------------

- final-18 has no routed database: nothing of it is signed off, and its global-route figures are on the flow's parasitics.
- The pocket at the east pins is mended in final-19 (``runs/final-19.rst``); the dwell registers' midpoint cluster is left as it is.
- The region adjustment of the global router (``set_global_routing_region_adjustment``), which would have derated met2 less in the gap alone, gave met2 a capacity of 4.6 million in place of 0.26 million; it was not used, and is not a project check.
- The area step's selection is the area round's (``flow/spare_buffers.tcl``); on final-18 the design repair after it found 117 slew and 18 capacitance misses against t2's 84 and 16 without it, so part of what it takes out comes back: the logic came to 530,759 um2 against final-17's 531,430 um2 on the same tree step, 60.0% against 60.1%.
