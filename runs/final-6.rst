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
