final-8 and final-9: the first routed databases of the closure changes
======================================================================

Both runs carry the four changes of ``final-6.rst`` (the side cut of wrapped register groups, scan chains that end on no synchronizer stage, no antenna round after detailed routing, the windows' top edges just above a GCell line); final-9 adds the antenna repair on the global route (``antenna.rst``).
Both were pinned to their cores from the start, on the machine of release-3, 2026-12-25.

final-8
-------

Commit d079a7b (branch ``closure``), ``make final`` from a clean clone, 8 threads on cores 0 to 7.
The global route (16:02 to 16:23 UTC, ``final-6.rst``) passed with no overflow; its detailed route, stopped at 16:42 after 2 passes, was started again from the same ``5_1_grt.odb`` at 16:56 and ran 1 h 38 min to 0 violations at pass 35::

    50,170  35,733  33,389  11,730  5,650  3,617  2,288  1,785  1,598  1,188  850  630  406  246  177  149  128
    331  56  32  28  18  17  17  9  9  9  2  2  2  2  2  1  1  1  0

``flow/eco.tcl`` then timed the route on extracted parasitics (setup -0.128 ns, hold +0.100 ns, 401 slew and capacitance misses, with both corners loaded), and the stage wrote ``5_2_route.odb`` after that extraction.
Sign-off on that database (``make signoff``, 18:45 to 19:25) found 852 met3 minimum-area faults, in the routing check (``Min_Area``) and in DRC (``m3.6``), that the detailed route did not have: extraction drops the router's patches, as sign-off's routing note says.
Commit c72bc97 now keeps the stage from extracting after its last detailed route.
The detailed route that the stage had kept before extraction (``5_2_route_drt.odb``) was put in place of ``5_2_route.odb``, fill, the final report and the GDS were made again from it, and ``make signoff`` ran again (19:25 to 20:30).
That second sign-off is final-8's record::

    SIGNOFF FAIL dpr (not signed off): 22 passed; failed: routing, drc, lvs, record; open: antenna, slack, clocks, electrical

routing, DRC and LVS failed only on their pending rows (nothing failed under them); the routing, DRC and LVS checks themselves passed, with fill in the GDS.
Open: func setup -0.043 ns at ss on 1 endpoint (``u_bank0_hi`` read data to ``u_sequencer.dwell_count[11]``), 480 antenna nets, clock slew at tt over 150 ps at 79 pins (worst 349 ps), 483 slew misses at ss (worst ``u_window_a.u_macro/clk0`` 1.42 ns), 4 SRAM read-data pins over capacitance, and 3 scan ports without a buffer.
Hold +0.117 ns at ff; IR drop 0.18% (3.28 mV); clk_dac insertion 3.471 ns at ss (``clock-tree.rst``).
The project checks: SCAN SHIFT PASS, XSIM PASS, HOLD BUFFERS PASS (0.49%), POWER RATIO PASS (11.8% tt, 13.4% ss), ``check_floorplan`` PASS, ``scripts/clock_report.tcl`` FAIL at ss on three scheduled read ports up to 0.028 ns beyond the 0.2 ns tolerance and PASS at ff; ``make handoff`` FAIL: the top-level load test missed hold at ff by 0.019 ns at ``scan_out[0]`` (a port that meets a flop with no buffer), in both modes, and its moved-pin case failed as it must.

make eco-rounds on final-8
--------------------------

One timing round of ``make eco-rounds`` ran on a copy of final-8's detailed route (4 threads): repair_design and repair_timing changed 396 nets, and the round's detailed route stopped on ``DRT-1010`` (unsupported non-orthogonal wire) at 63 messages on 60 nets that the round had not touched, at macro and port pins along the core's edge, such as ``begin=(29.9, 193.99) end=(28.98, 194.14), layer met3``.
A second try of the same round with those 60 nets' wires taken off (so that the router would route them again from the guides that the database keeps) stopped on ``DRT-1010`` again, on other nets beside them.
A script outside the flow read every wire of release-3's detailed route with OpenROAD's wire decoder and found no step between two points of a path that changes both coordinates (steps that start at a junction were not checked), and OpenROAD's issue tracker has the same message on orthogonal wires (issues 3385 and 3753), so the messages most likely come from how the router reads a written route back.
The retry was not kept in the flow. The repairs after detailed routing stay off, and the slew and capacitance misses are open.

final-9
-------

.. image:: final9_layout.png
   :alt: final-9's routed layout, cells and macros, made by make images from its 6_final.odb and scaled to 800 px


Commit 583b11c (branch ``closure``): final-8's flow with layer jumpers and one round of diodes on the global route.
It ran from final-8's clocked database (``4_cts.odb``, whose stage inputs are the same at both commits), 7 threads on cores 8 to 14, from 17:55 UTC; two earlier tries of the stage had stopped in the design repair after the diodes (``antenna.rst``).
The global route: no overflow after 17 iterations, 127 jumpers on 111 nets, then 1,040 diodes, antenna faults 454 nets before and 83 after, setup -0.011 ns and hold +0.125 ns after the repair, 70 slew and 8 capacitance misses on global-route parasitics.
The detailed route ran 1 h 36 min and stopped at its limit of 36 passes with 1 violation::

    51,429  37,803  35,636  12,375  5,623  3,261  2,505  1,908  1,439  1,284  844  662  431  336  303  226  158
    209  65  37  22  18  16  16  14  14  13  13  2  2  2  2  1  1  1  1

Its stage also wrote ``5_2_route.odb`` after extraction, so the same step as on final-8 was taken: the detailed route kept before extraction was put in its place and fill, the final report and the GDS made again (what commit c72bc97 now does in the stage itself); the flow's limit is now 50 passes (commit 0921c8f).
``make signoff``::

    SIGNOFF FAIL dpr (not signed off): 22 passed; failed: drc, slack, record; open: routing, antenna, lvs, clocks, electrical

DRC and slack failed only on their pending rows: DRC passed, with fill in the GDS, and **every timing item passed in both modes at ss, tt and ff** (setup +0.036 ns at ss, hold +0.126 ns at ff).
Open: 1 met1 short (``net12094`` with ``u_warp.g_axis[1].final_sum[34]``, at 1469.93, 541.45 um), the violation that the pass limit left, in routing and LVS; 206 antenna nets; clock slew at tt over 150 ps at 74 pins (worst 417 ps at ``u_capture.column[0]``); 657 slew misses at ss (worst ``u_window_a.u_macro/clk0`` 1.25 ns, more than final-8's 483, since the diodes load their nets) and 4 SRAM read-data pins over capacitance; the 3 scan ports without a buffer.
IR drop 0.18% (3.28 mV); sustained power 76.6 mW at tt, 65.7 mW of it the macros' estimate.
The project checks: SCAN SHIFT PASS (all eight chains), XSIM PASS, HOLD BUFFERS PASS (0.49% of standard-cell area), POWER RATIO PASS (12.0% tt, 13.5% ss; the clock tree 80.0% of idle power at tt), ``check_floorplan`` PASS, ``scripts/clock_report.tcl`` PASS at ff (read-data hold windows 0.701 ns or more) and FAIL at ss: clk_dac insertion 3.519 ns against 3.5, and the ``u_bank1_hi`` and ``u_bank1_lo`` read ports 0.246 and 0.271 ns earlier than their offset (tolerance 0.2 ns); ``clock-tree.rst`` gives the report.
``make handoff``: every view written, the fill counted in the GDS on met1 to met5, and the top-level load test passing at ss in both modes and failing at ff in both, where ``scan_out[0]`` misses hold at the top by 0.020 ns; its moved-pin case fails as it must.
``scan_out[0]`` is one of the three scan ports that sign-off's port-buffer item names: its flop drives the port with no buffer between, so nothing in the block adds delay ahead of the top's capture register.

Both runs' sign-off summaries and logs are under ``/var/cache`` on the run machine and are not committed; the figures above are copied from them.

``signoff run signoff/dpr.toml --record`` on final-9's database, with the pending rows that drop drc, slack and crossings (commit 1c9de92), wrote ``runs/signoff.csv`` and gave::

    SIGNOFF OPEN dpr (not signed off): 24 passed; open: routing, antenna, lvs, clocks, electrical
