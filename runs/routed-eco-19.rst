Repairs on final-19's routed database: the losses after the detailed route traced, and the rounds that mend them
================================================================================================================

final-19 (``final-19.rst``) misses setup, and stands past final-15's figures on clock slew, clk_dac's insertion, two scheduled ports and the slew and capacitance pins.
This record traces each loss after the detailed route to its cause, and gives the repair rounds written for the causes and what they did on final-19's detailed route.
Every run below starts from final-19's detailed route (``5_2_route_drt.odb`` of the rerun of commit 8e929f4), copied with its stage databases into a build folder of its own, at 14 threads on cores 0 to 13 (the second round of ecoF on cores 0 to 14), OpenROAD 26Q2, on 2026-12-29.
Figures marked "flow" are on the flow's extraction (``6_final.spef``, or the round's own ``eco_N.spef``) at the flow's slow and fast corners; the readings were made with scripts outside the flow (``report_checks``, ``report_net``, ``report_wire_length`` and the nets' guides, in sessions of their own).
The two timing rounds of ecoF, the second run by hand once its detailed placement had a fallback, make final-20, the current routed database (below).

Where the losses come from
--------------------------

Setup at ss (flow -0.299 ns; sign-off -0.310 ns), ``u_bank0_hi.u_macro/dout1[10]`` to ``u_sequencer.dwell_count[10]``, a half-cycle read from the falling edge.
The same path read on the global route (``5_1_grt.odb``, the global route's parasitics) stood at -0.061 ns.
Its data arrive 0.274 ns later routed: 0.046 ns from the launch clock, 0.027 ns in the three repeaters after the macro, and 0.199 ns in its four gates of the smallest drive (``nor2_1`` 0.360 to 0.397 ns, ``o21ai_0`` 0.379 to 0.405, ``nand3_1`` 0.398 to 0.452, ``nand2_1`` 0.382 to 0.464).
Those gates drive nets whose routed wire holds more capacitance than the global route's estimate: 14.1 against 12.5 fF, 21.9 against 17.7 and 20.5 against 16.1 fF in all, the two last on routes of 110 and 97 um of guide.
The capture clock comes 0.070 ns later and the setup time costs 0.030 ns more, so the required time gains 0.036 ns.
So the loss is the routed wires' capacitance, some 25% over the estimate that the global route's timing repair aimed at 0.1 ns of slack, on a path of weak gates.

Clock slew at tt (sign-off: 818.51 ps at ``u_reg_reset_sync.stage_meta``).
The pin's leaf net ``clknet_1_0__leaf_ctree_clk_reg_free3_clock`` joins a ``clkbuf_16`` at (1,432, 1,155) um to that stage at (1,421, 980) and to ``u_regs.reg_irq`` at (1,448, 1,555): 601 um of half perimeter.
Its global route ran 2,125 um (607 um of it on met1 and 690 on met2), up the channel between ``u_bank1_hi`` and the template, east along the die's north edge, down its east edge and back west between window B and the template, and the detailed route followed the guides (2,004 um, 0.400 pF of wire).
At the tree step, on placement parasitics, the net's worst pin stood at 139 ps.
The flow's own reading at tt gives 0.845 ns at ``stage_meta`` and 0.383 ns at ``reg_irq``.

Slew and capacitance.
The guides of final-19's detailed route were read for every net with a wire: 8 nets of up to 16 pins, whose pins' box is clear of the macros, run more than twice their pins' half perimeter and 150 um over it.
Among them are the worst capacitance pin, ``u_window_a.u_macro/dout1[2]`` (64.95 fF at ss in sign-off, against 27.56): its net joins pins 26 um apart and ran 407 um on the global route, 380 um of guide; ``u_bank1_lo.u_macro/dout1[5]`` (30.13 fF, 338 um of guide for 110 um); and the worst slew pin, ``ANTENNA_421/DIODE`` (1.257 ns at ss): the net of a ``clkbuf_8`` and eleven diodes ran 1,546 um of guide (1,028 um on met1 on the global route) for 486 um.
The other slew misses are on the nets of the macros' address and read-data pins and on nets that carry antenna diodes (47 of the 218 pins over 0.75 ns at ss are diodes).

clk_dac's insertion at ss (3.979 ns; final-15 3.664, final-16 3.634).
The latest sink is ``u_dac_reset_sync.stage_q`` behind six of the balancer's delay cells (``ctree_delay_48_*``).
Below it, 2,327 registers on the clock gates' branches arrive later than 3.664 ns with no delay cell above them, the latest at 3.936 ns (``u_regs.cfg_ref_y[0]``): the tap ``ctree_clk_dac_tap1_4`` (a ``clkbuf_16`` with 14 loads) takes 0.93 ns from its input, the gate ``u_regs.u_config_gate`` 0.51 ns, and the three ``clkbuf_16`` levels under the gate 0.38, 0.52 and 0.39 ns.
The free branches are padded with delay cells to match them.
So no repair on the routed database that only takes delay cells out brings the insertion under 3.936 ns; the tree's depth under the gates, set at the tree step (a tap of up to 14 roots since ``final-17.rst``), decides it.

Scheduled ports at ss.
``u_bank1_lo.u_macro/clk1`` stands 0.234 ns late behind eight of the schedule's delay cells (``schedule_delay_schedule_bank_read_3_*``, the last a ``clkbuf_16``), and the write ports of ``u_window_b`` and the template 0.227 and 0.274 ns early; the tree step set them on placement parasitics.

Reset-order bounds, read on final-19 (the functional SDC, the flow's extraction, ``report_checks`` to the six foreign reset stages and the twelve toggle stages): the reset pins reach the foreign reset stages in 0.30 to 0.40 ns at ss (slack +0.43 ns or more against the 1.5 ns bound with the stages' setup time), and the toggles reach their first stages in 2.08 ns or more at ff (slack +0.13 ns or more against 2.0 ns with the hold time).

The mends
---------

Written in ``flow/eco_round.tcl`` and ``flow/eco_clock.tcl`` (commits a83a1b0 and 9fcc00a):

- detours: a net of up to 16 pins whose guides run more than twice its pins' half perimeter and 150 um over it, with its pins' box clear of the macros, loses its wires and guides and takes guides over that box, one gcell wider, on met1 to met4 (li1 at each cell pin), and is routed again. On final-19 these are the 8 nets above. It runs alone as a detour round, and first in each timing round.
- late ports: a scheduled port more than 0.18 ns late loses the schedule's delay cells nearest it, one for each 0.25 ns.
- insertion: the delay cells come out only down to the latest arrival of a register with no delay cell above it (3.936 ns on final-19). With the limit alone as the target, the round took 77 delay cells out of the free branches, which gains no insertion and widens the skew.
- nets that a round's detailed route leaves with no wire take guides over their pins' box and are routed once more in the same session.

The existing clock repairs (a delay cell in front of an early port, a leaf buffer beside a register 400 um or more from its leaf buffer) and the timing repair (``repair_design`` without buffers under x4, setup repair with 0.05 ns of margin, hold repair with 0.05 ns) are as ``routed-eco.rst`` describes.

The runs
--------

``flow/eco.sh`` prints ``setup hold rules antennas`` for each round (flow, slow and fast corners); final-19's detailed route gives -0.298, +0.089, 179, 170.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - run
     - rounds, commit
     - result
   * - ecoA
     - timing, timing; 15943ce
     - the clock repairs took 77 delay cells out against the 3.45 ns target; stopped in its first round's detailed route once the cause was read, since the removals widen clk_dac's skew
   * - ecoB
     - detour, timing, timing; a83a1b0
     - detour round: the 8 nets routed again (one ``DRT-1231`` retry, ``net13320``), 0 violations; -0.296, **-0.102**, 156, 171; not kept and not carried, on hold and one antenna net. Read on its database at ff: ``u_reg_reset_sync.stage_q`` -0.10 ns and ``u_regs.u_paused_sync.sync_meta`` SCD -0.04 ns, since the rerouted leaf net clocks ``stage_meta`` about 0.5 ns earlier at ss
   * - ecoC
     - detour, timing, timing, antenna; a83a1b0
     - stopped in its first round, when the detours moved into the timing round
   * - ecoD
     - timing, timing, antenna; working tree of 9fcc00a without its last two mends
     - the late port kept its delay cells (the chain was read from the macro's A or CLK pin, and the macro's clock pins, which ``all_registers`` gives under both clocks, set clk_pat's target at clk1's 3.451 ns); stopped
   * - ecoE
     - timing, timing, antenna; working tree of 9fcc00a without the second route of unrouted nets
     - first round: two ``DRT-1231`` retries (``net13320``, ``net9397``), detailed route 0 violations after ten passes, and a net left with no wire stopped the round (``design_is_routed``)
   * - ecoF
     - timing, timing, antenna; 9fcc00a
     - first round: the 8 detours; the late port lost ``schedule_delay_schedule_bank_read_3_20``; 2 delay cells out for insertion (target 3.936 ns); a delay cell in front of each early write port; leaf buffers beside ``u_regs.reg_irq`` and one ``u_capture`` register; ``repair_design`` resized 28 cells and put in 7 buffers, setup repair resized 9 cells, hold repair put in 1 buffer; 145 nets routed again: two ``DRT-1231`` retries, 1,955 violations after the first pass and 0 after the tenth, two nets left with no wire (``_18374_``, ``_18375_``) joined in two more passes. Figures: **-0.275, -0.135, 71, 176**; carried for hold. Second round: stopped in its detailed placement (``DPL-0036``, ``u_correlator.slot_word[0][595]``), so ``make eco-rounds`` failed and left the detailed route standing
   * - ecoF round 2, by hand
     - timing, from ecoF's ``eco_1.odb``; 6063b60
     - the session that ``flow/eco.sh`` runs for the second round (``DPR_ECO_UNROUTE`` ``net13320 net9397``, the first round's extraction), with the placement fallback: 9 more detours (nets of the first round whose guides were copied from the nets above them, up to 2,636 um of guide for ``eco_clock_leaf_1_clock13859``, 20 um of half perimeter); clock repairs with nothing left but the insertion target (3.938 ns); ``repair_design`` resized 5 cells and put in 1 buffer, setup repair resized 3, hold repair put in 1 buffer; the detailed placement failed with every kept cell held and legalized with the 431 kept cells within 10 um of the 10 new or resized ones free; 48 nets routed again: 623, 111, 92, 42, 42, 0. Figures: **+0.060, +0.092, 55, 173**, which ``flow/eco.sh`` keeps (the carried first round with it: setup better, hold met, fewer rule misses)

Read on ecoF's first-round database (``eco_1.odb`` with its extraction, sessions of their own):

- clock report at ss (``scripts/clock_report.tcl``): every scheduled port within its 0.2 ns tolerance (``u_bank1_lo.u_macro/clk1`` -0.016 ns, the write ports of ``u_window_b`` +0.016 and of the template -0.015), clk_dac's insertion 3.938 ns against 3.5 (FAIL, the only figure outside its limit), skews clk_dac 0.325, clk_adc 0.531, clk_pat 0.230 and clk_reg 0.375 ns, read-data hold windows 0.295 ns or more;
- clock slew at tt, read with the flow's extraction: ``stage_meta``, ``reg_irq`` and ``u_capture.win_a_addr[8]``, at 0.845, 0.383 and 0.187 ns on final-19 in the same reading, are under 150 ps; 8 register pins stand at 150.7 to 152.2 ps, as on final-19 (sign-off, on its own extraction, counted 3 pins over on final-19 and none on final-20, ``final-20.rst``), and 19 macro clock pins over 150 ps, as on final-19 (worst ``u_surface.u_macro/clk1`` 0.304 ns);
- hold at ff: ``u_reg_reset_sync.stage_q`` -0.14 ns and ``u_regs.u_paused_sync.sync_meta`` SCD -0.07 ns, the detour round's two misses: the round's hold repair still timed the leaf net on the parasitics read before its edits;
- setup at ss: ``u_sequencer.dwell_count[11]`` -0.28 ns. The round's setup repair ended at +0.017 ns in its session, where the resized cells' nets had no parasitics (``EST-0027``, wire-load models).

Open
----

- The second timing round, run by hand with the placement fallback, was kept and made final-20 (``final-20.rst``): setup, hold, clock slew and every scheduled port pass there. The chain ``make final`` runs (``flow/eco.sh`` with both rounds) has not been run in one piece.
- Antenna nets: 173 after the rounds, against final-19's 170; no antenna round has run after them.
- clk_dac's insertion: 3.939 ns, bounded by the clock gates' branches (above); the tree step decides it.
- A round's setup repair sees the nets it changes with wire-load models: the first round saw +0.017 ns where its routed figure was -0.275 ns, and the second round, on the first's extraction, closed it.
- The detour selection reads a net's length from its guides, so a net whose guides were copied from the net above it (a round's new nets) counts as a detour; 9 such nets went to their pins' box in the second round.
