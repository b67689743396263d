final-6: the side cut of wrapped register groups, to the global route
=====================================================================

``make signoff`` from release-3's placed database (``3_place.odb`` of commit 42f7dd0, copied into a new build folder) on a clone of commit 8e61934 of the branch ``closure``, at 8 threads on seven pinned cores (``taskset -c 8-14``, beside release-3), started at 12:23:08 UTC on 2026-12-25.
Its only change from release-3 is in ``flow/clock_tree.tcl``: a register group whose bounding box takes in more than 20 um of a macro both ways is cut into the macro's sides, and clk_dac's free registers are split by extent down to 8 (``clock-tree.rst``).

Tree step
---------

``scripts/clock_report.tcl`` at ss with placement parasitics gave the same figures as the 3-thread probe of the same change, and passed every item::

    clock     flops insertion   limit   first    mean    last    skew   limit  result
    clk_dac    6871     3.499    3.50   3.056   3.211   3.332   0.277    0.60    pass
    clk_adc      52     2.025    3.50   1.524   1.767   1.928   0.404    0.60    pass
    clk_pat     157     1.691    3.50   1.467   1.495   1.611   0.144    0.60    pass
    clk_reg     565     2.332    3.50   1.994   2.154   2.221   0.227    0.60    pass

Release-3's tree step, for comparison: clk_dac 3.593 ns and 0.370 ns (FAIL), and one scheduled pin 0.208 ns from its offset (``u_window_a`` port 0).

Global route
------------

The first global route had no overflow after 14 iterations (release-3: 17), 3.18 m of wire, and the design repair's incremental route after it passed.
The timing repair then met setup (+0.036 ns) and repaired hold at 88 endpoints (46 buffers by its 60th iteration, the last one logged), and the incremental route after its detailed placement stopped the stage with ``GRT-0232`` (routing congestion too high) at 12:34.
The congestion report names two GCells, each one track over, in the GCell row that straddles the top edge of window B (y 986.7 to 993.6 um, x 1,697 and 1,766 um), crossed by logic nets of the gap above window B (``net11631``, a ``buf_4`` driving four gates there, and ``_24518_``).
That row has almost no vertical capacity, since the met3 and met4 obstructions over the macro reach 2 um inside its edge.
So the tree change itself routed; the stage stopped because the hold repair's few new wires found no spare vertical track in the one passage that has none, which release-3 passed by chance.

Not done, for the next run: keep cells out of the GCell row along window B's top edge, or let the incremental routes of the global-route stage end with a small overflow (``-allow_congestion``) and have ``flow/route_post.tcl`` fail the stage on any overflow that the last of them leaves.
The side cut stays on the branch ``closure`` until a run of it routes.

final-7 and the cause
---------------------

final-7 (``make signoff`` from a clean clone of the branch ``closure`` at commit 807b5f3, 8 threads on cores 0 to 7, from 15:39 UTC) added two changes to final-6's: scan chains that end on no synchronizer stage, and no antenna round in the detailed-route stage (``release-3.rst``).
The scan change reruns global placement, so its tree differs: ``scripts/clock_report.tcl`` read clk_dac's insertion at 3.556 ns at the tree step (skew 0.332 ns), so the side cut's 3.499 ns on final-6 was partly that placement's.
Its global route had no overflow after 15 iterations, and the incremental route after the design repair, one step earlier than final-6's, stopped the stage with ``GRT-0232`` at the same row: GCells at x 1,670 to 1,684 um, y 986.7 to 993.6 um, with a vertical capacity of 0 or 1.
Window B's top edge is at y 990.5 um, 3.8 um above the GCell line at 986.7 um (the router's GCells are 6.9 um, from the die's origin), so the GCell row across the edge is mostly macro and keeps almost no vertical track, while the gap above the window is the floorplan's tightest passage.
The closing notes of the sign-off command give the same figure for SRAM top edges on sky130hd: 0.8 um above a multiple of 6.9 um routed, 2.5 and 3.6 um overflowed.
Commit d079a7b (branch ``closure``) moves both windows down by whole rows until their top edge is 0.3 to 1.5 um above a GCell line: one row, to 987.74 um (1.04 um above), for final-8, which started at 16:02 UTC.

final-8's global route (branch ``closure``, commit d079a7b, all four changes, 8 threads on cores 0 to 7, from 16:02 UTC): the windows moved down one row, their top edges to 987.74 um (1.04 um above a GCell line), and the stage passed, with no overflow after 17 iterations, setup +0.01 ns, 22 slew misses, 138 repair buffers, 19 hold buffers and 454 nets over an antenna rule.
Its tree step, with ``scripts/clock_report.tcl`` at ss: clk_dac 3.503 ns of insertion (3 ps over) and 0.315 ns of skew; clk_adc 2.387 and 0.219 ns, clk_pat 1.491 and 0.090 ns, clk_reg 2.154 and 0.312 ns; ``u_bank1_hi`` and ``u_bank1_lo`` read ports and ``u_window_b``'s 0.219, 0.226 and 0.241 ns early against their -0.4 ns offset (tolerance 0.2 ns), since moving the windows changed where their clocks hang.
Its detailed route started at 16:23 and was stopped at 16:42 after 2 passes (50,170 violations at pass 0, 35,733 at pass 1), since it could not end within the session; its ``5_1_grt.odb`` is kept for the next run.
