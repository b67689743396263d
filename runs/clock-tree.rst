Clock tree probes: the designed trees
=====================================

The builder's trees of final-1 to final-3 missed the clk_dac insertion limit by 1.2 ns or more (4.73 ns at the tree step of final-2), and its skew limit, because every branch was padded to the correlator's five-level subtree below one gate.
The probes below built the trees of ``flow/clock_tree.tcl`` and ``flow/clock_balance.tcl`` on the placement of final-3 (commit b04b67e, same placement as final-2), at 4 threads, and were judged at the tree step with ``scripts/clock_report.tcl`` (slow corner, placement parasitics).
Each row names the change that the previous probe's paths called for.

.. list-table::
   :header-rows: 1
   :widths: 10 50 13 13 14

   * - probe
     - change, and the cause found on the previous probe's latest path
     - clk_dac insertion
     - clk_dac skew
     - clk_reg skew
   * - tree-1
     - hub buffer, taps of five roots, two tap levels, clones of up to 700 registers
     - 4.51 ns (latest path)
     - not measured
     - not measured
   * - tree-3
     - the hub buffer drove eight taps with 0.61 pF at 0.98 ns: no hub buffer, one tap level of six roots
     - 3.97 ns
     - 0.85 ns
     - 0.75 ns
   * - tree-5
     - registers far from their group (template and fold read registers of the correlator) lengthened the local trees: groups cut at gaps of 60 um; delay nets no longer offered to the hangs
     - 3.65 ns
     - 0.49 ns
     - 0.26 ns
   * - tree-9
     - the free registers, spread over the die under one root, were latest: free roots by region; clones of up to 300 registers and 400 um; taps of eleven roots in one level
     - 3.57 ns
     - 0.46 ns
     - 0.34 ns
   * - tree-10
     - padded branches overshot the latest unpadded one: the balancer aims at unpadded branches only, 0.05 ns early
     - 3.53 ns
     - 0.42 ns
     - 0.37 ns
   * - final-4, tree step
     - hang buffers ``clkbuf_16``, early hangs padded, late ones moved; padding of gated branches behind the gate; roots that one tap could take hang from the pin buffer; gates cut at gaps only between 30 registers
     - 3.51 ns
     - 0.37 ns
     - 0.31 ns

The latest path of tree-10, from ``report_checks -format full_clock_expanded``::

     5    0.468    0.706    0.782    0.782 ^ ctree_clk_dac_pin/X (sky130_fd_sc_hd__clkbuf_16)
    11    0.311    0.477    0.883    1.665 ^ ctree_clk_dac_tap1_3/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.011    0.097    0.337    2.977 ^ u_warp.u_gate.u_cell_r3/GCLK (sky130_fd_sc_hd__sdlclkp_4)

The pin buffer drives 0.96 mm of trunk and five taps, and each tap eleven roots, so each takes 0.8 to 0.9 ns; the local trees under clones of 256 registers take 1.0 to 1.1 ns below the gate.
A second level of taps (tree-1, and a probe with taps of eight roots) cost about 0.5 ns, more than the lighter load saved.

At the tree step of final-4 every scheduled pin lies within 0.2 ns of its offset (read ports -0.28 to -0.51 ns, write ports -0.14 to +0.07 ns), and the read-data hold windows are 0.32 ns or more at ss and 0.74 ns or more at ff.
The sign-off equivalence check (``signoff run --only equiv``) passed on the clocked netlist of tree-7, with 18 clones of the correlator gate::

    PASS  equiv        6 of 6 items passed, 12 s

Three more probes on final-4's placement (flow of commit 6f08548, 4 threads) tried to take the 0.014 ns off at the top of clk_dac's tree, where the latest path of final-4 spends 0.72 ns in the pin buffer (0.47 pF) and 1.04 ns in a tap (0.43 pF, 16 loads)::

    change                                                      clk_dac insertion   skew
    final-4 as built                                                3.514 ns        0.365 ns
    a hub buffer at the trunk's end, driving the five taps          4.021 ns        0.402 ns
    the hub buffer, and taps of six roots in two levels             4.075 ns        0.326 ns
    taps of six roots, the pin buffer driving up to ten of them     3.717 ns        0.287 ns

The trunk alone is 0.23 pF and the wires from the hub to five taps 0.39 pF, so each stage mostly drives wire: a stage added costs about 0.5 ns, and moving load to the stage above costs more than the lighter taps save.
With the first and last mid arrivals that ``scripts/clock_report.tcl`` now prints, final-4's tree step reads clk_dac first 2.982, mean 3.189, last 3.347 ns: the 3.514 ns of insertion is the latest arrival with the 5% late derate of constraints/environment.sdc applied, and the nominal latest arrival is 3.35 ns.

Not done: a placement region for the correlator, trimming the last balancing step by gate size, and any measurement of these trees after detailed routing other than final-4's.

Five more probes on the placement of the current flow (``3_place.odb`` of commit 34672d2, the same as release-3's up to the tree step, 4 threads) tried the two causes that release-1's tree step showed, and the top of the tree again.
The tree as the flow builds it reads 3.593 ns of clk_dac insertion and 0.370 ns of skew there, with ``u_correlator.u_gate.u_cell_r5`` the latest branch: its 261 registers wrap round the north-east corner of window A, and its gate stands at their centre on the macro's edge.
The latest path of that tree::

     5    0.469    0.709    0.730    0.836 ^ ctree_clk_dac_pin/X (sky130_fd_sc_hd__clkbuf_16)
    14    0.349    0.531    0.946    1.781 ^ ctree_clk_dac_tap1_1/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.043    0.226    0.637    2.419 ^ u_correlator.u_gate.u_cell_r5/GCLK (sky130_fd_sc_hd__sdlclkp_4)
    13    0.197    0.312    0.448    3.201 ^ clkbuf_1_1__f_u_correlator.u_gate.u_cell_r5_gclk/X (sky130_fd_sc_hd__clkbuf_16)
    15    0.046    0.104    0.390    3.592 ^ clkbuf_leaf_6_u_correlator.u_gate.u_cell_r5_gclk/X (sky130_fd_sc_hd__clkbuf_16)

::

    change                                                              clk_dac insertion   skew
    as built (flow of release-3)                                            3.593 ns        0.370 ns
    free registers split by extent down to 8, and a group whose centre
      falls on a macro split down to 8                                      3.703 ns        0.307 ns
    the same, with a trunk buffer every 400 um and taps of six roots        4.415 ns        0.335 ns
    the flow's grouping, a trunk buffer every 400 um, taps of six roots     4.289 ns        0.327 ns
    two trunks from the pin, each to half the taps, taps of seven roots     3.982 ns        0.450 ns
    two trunks from the pin, taps of five roots                             3.904 ns        0.375 ns
    free registers split down to 8, and a group whose bounding box takes
      in 20 um or more of a macro both ways split down to 8                 3.971 ns        0.273 ns
    free registers split down to 8, and such a group cut into the
      macro's sides, each side kept whole if it holds 8 or more             3.499 ns        0.277 ns

Splitting the free registers took their buffer off the latest arrival, and the skew fell by 0.06 ns, but the check for a wrapped group looks only at the group's centre, and r5's centre lies just north of window A, so r5 kept its shape and stayed the latest.
Every change at the top of the tree added a stage or a longer trunk on the way to the western correlator branches, and each added stage cost more than the lighter load saved, as in the probes on final-4.
The bounding-box test does catch r5, but its median cuts chop every group near a macro into clones of 8 to 17 registers: clk_dac's branches rose from 48 to 67, which needs a second level of taps, and that level cost more than r5's shape (the last probe ran on release-3's own placement).
The last probe cuts a wrapped group by the side of the macro that each register lies beyond, and recurses on each side with the usual rules: u_correlator's gate became 25 clones (most of 196 registers), clk_dac had 55 branches under one level of taps, and ``scripts/clock_report.tcl`` passed every figure at ss for the first time on this floorplan::

    clock     flops insertion   limit   first    mean    last    skew   limit  result
    clk_dac    6871     3.499    3.50   3.056   3.211   3.332   0.277    0.60    pass
    clk_adc      52     2.025    3.50   1.524   1.767   1.928   0.404    0.60    pass
    clk_pat     157     1.691    3.50   1.467   1.495   1.611   0.144    0.60    pass
    clk_reg     565     2.332    3.50   1.994   2.154   2.221   0.227    0.60    pass

Every scheduled group stood within 0.14 ns of its offset, and the read-data hold windows were 0.324 ns or more.
The insertion passes by 1 ps, so routed parasitics can still take it over; the first probes above did not go into the flow, and the side cut went into the next run, final-6 (``final-6.rst``), after the release run had started without it.

Clock slew at tt
----------------

Sign-off limits the slew at every clock pin to 150 ps at tt, and release-3-drt (release-3's detailed route taken to sign-off) had 90 of 7,645 clock pins over it, worst 513 ps.
A script outside the flow listed those pins by the net that drives them, from release-3-drt's sign-off database and tt parasitics (OpenSTA ``slew_max`` at each ``CLK`` pin over 0.15 ns): all 90 lie on 16 nets, each driven by a ``clkbuf_16`` and spanning 230 to 820 um::

    net                                          pins over  worst (ns)  span (um)
    clknet_2_2_0_u_capture.gclk                     9 of  9    0.513     481 x 495
    ctree_clk_dac_tap1_5_clock                      8 of  9    0.406     417 x 541
    ctree_clk_reg_pin_clock                         5 of  6    0.362     480 x 794
    ctree_clk_dac_tap1_1_clock                      9 of 14    0.357     375 x 541
    ctree_clk_dac_tap1_3_clock                      8 of  9    0.284     293 x 430
    ctree_clk_dac_tap1_2_clock                      9 of  9    0.263     242 x 492
    ctree_clk_dac_tap1_4_clock                      9 of  9    0.246     234 x 359
    clknet_2_2_0_u_correlator.u_gate.u_cell_r16_gclk 9 of 9    0.245     262 x 579
    clknet_1_0__leaf_ctree_clk_reg_free0_clock     11 of 11    0.245     160 x 588
    ctree_clk_pat_pin_clock                         4 of  5    0.241     299 x 552
    clknet_2_3_0_u_capture.gclk                    12 of 12    0.238      60 x 511
    clknet_1_0__leaf_ctree_clk_adc_free0_clock      9 of  9    0.233      25 x 824
    clknet_2_0_0_u_correlator.u_gate.u_cell_r16_gclk 19 of 19  0.221     489 x 133
    ctree_clk_adc_pin_clock                         1 of  2    0.175     230 x 509
    clknet_2_1_0_u_correlator.u_gate.u_cell_r16_gclk 13 of 13  0.172     448 x  98
    clknet_2_1_0_u_capture.gclk                     8 of  8    0.164     123 x 430

The pins over the limit are the inputs of the tree's upper stages (the taps and the gates or buffers under them) and the registers of three sparse groups (``u_capture``'s gate, correlator clone r16, and the free registers of clk_adc and clk_reg), whose builder-made trees have a leaf net spanning 500 to 800 um.
These are the same long stages that set clk_dac's insertion: a ``clkbuf_16`` at the slow corner drives such a net in 0.8 to 1.0 ns, and an added stage costs about 0.5 ns (above), so the clock-slew limit and the insertion limit pull against each other on this floorplan.
Not yet tried: a wider wire on these nets (lower resistance for the far pins' slew), taps of fewer roots with a smaller span, and a cut of the three sparse groups by extent as the free registers of clk_dac already are.

Routed: final-8
---------------

final-8 (commit d079a7b, the side cut of wrapped groups) is the first routed database of the side-cut tree.
``scripts/clock_report.tcl`` at ss on its routed database (``6_final.spef``) reads clk_dac 3.471 ns of insertion against the limit of 3.5 ns and 0.365 ns of skew, where release-3 read 3.914 ns: routing added none of the 0.28 to 0.32 ns that it added on release-3, and took 0.03 ns off the tree step's 3.503 ns::

    clock     flops insertion   limit   first    mean    last    skew   limit  result
    clk_dac    6871     3.471    3.50   2.941   3.132   3.306   0.365    0.60    pass
    clk_adc      52     2.446    3.50   2.049   2.195   2.313   0.264    0.60    pass
    clk_pat     157     1.466    3.50   1.295   1.357   1.396   0.101    0.60    pass
    clk_reg     565     2.164    3.50   1.778   1.971   2.061   0.283    0.60    pass

The cause of release-3's extra 0.3 ns, read on release-3-drt at ss: its latest path spent 1.322 ns from the pin buffer's output to the output of tap ``ctree_clk_dac_tap1_1`` (0.946 ns at the tree step), and the trunk net ``ctree_clk_dac_pin_clock`` had 697 um of its 2,456 um on met1, since its global-route guides had 800 um there.
On final-8 the same net is routed on met3 (1,441 um) and met4 (813 um) with 1 um of met1, and its guides carry met1 only at the pins; the taps' nets are likewise on met3 and met4, with 72 um of met1 at most.
The flow sets the clock nets' layers to met3 and met4 for the global route, so release-3's met1 trunk came from a route that did not keep to them; what made the difference between the two global routes was not found.

The three scheduled read ports that stood 0.219 to 0.241 ns early at the tree step stay early after routing, and are the clock report's only misses at ss (tolerance 0.2 ns)::

    bank_read              clk_dac  u_bank1_hi.u_macro/clk1        -0.40   -0.628  -0.228    FAIL
    bank_read              clk_dac  u_bank1_lo.u_macro/clk1        -0.40   -0.614  -0.214    FAIL
    window_template_read   clk_dac  u_window_b.u_macro/clk1        -0.40   -0.607  -0.207    FAIL

Every read-data hold window is 0.290 ns or more at ss and 0.707 ns or more at ff.

final-9 routed the same clocked database again after the antenna repair on the global route, and its clock report at ss reads clk_dac 3.519 ns of insertion (latest at ``u_correlator.window_a_data[7]``, the capture register of window A's read data) and 0.369 ns of skew, with the ``u_bank1_hi`` and ``u_bank1_lo`` read ports 0.246 and 0.271 ns early and ``u_window_b``'s within tolerance (0.190 ns).
The tree's insertion therefore lies within about 0.05 ns of the limit either way, by the route alone; it has no margin.
At tt, 79 clock pins are over sign-off's 150 ps (worst 349 ps at ``u_capture.u_end_sync.sync_meta``), against release-3's 90.

Probe: read offsets of -0.5 ns
------------------------------

The hangs of the read ports come in early: the padding puts no delay cell in front of a hang that is early by less than 0.2 ns, since the first cell adds about 0.25 ns, so final-8's and final-9's read ports stood 0.19 to 0.21 ns early at the tree step and 0.21 to 0.27 ns early routed.
A probe on final-10's placement (commit 57e3281, 3 threads, to the global route) set the offsets of ``bank_read`` and ``window_template_read`` to -0.5 ns in ``flow/schedule.tcl``, within the 0.5 ns limit that the plan sets for early offsets.
At the tree step (``scripts/clock_report.tcl`` at ss, placement parasitics) every read port then stood within 0.16 ns of its offset (arrivals -0.46 to -0.66 ns), clk_dac insertion read 3.497 ns, and the read-data hold windows narrowed to 0.189 ns or more (``u_window_a``); ``u_window_a``'s clk_adc write port stood 0.222 ns early, as it did (0.201 ns) at final-10's own tree step with the flow's offsets.
Its global route: no overflow, setup +0.077 ns after the flow's timing repair and +0.065 ns after the antenna repair (final-10 with -0.4 ns: +0.031 and -0.207 ns), hold +0.110 ns, 83 antenna nets.
The offsets are not yet in the flow: no routed run has carried them.

Hang nets and sparse branches
-----------------------------

Two causes of the electrical and clock-slew misses lie in the tree's own nets, and were read on final-12's clocked database (commit 18f5818, ``4_cts.odb``) and its global route (``5_1_grt.odb``), at ss for slew against the SDC's 0.75 ns and at tt for clock slew against sign-off's 150 ps.

Each scheduled macro pin hangs from a ``clkbuf_16`` that ``flow/cts_post.tcl`` places at the driver of the tree net it picks, so the hang buffer drives the whole wire to the macro.
On final-12 those wires spanned 0.44 to 1.89 mm, and 8 of the 16 hang nets had 11 antenna diodes each after the global route's repair (the macro clock pins carry the antenna gate area that ``flow/sram_views.tcl`` gives them)::

    hang net                                  span (um)   slew ss, placement   slew ss, global route
    schedule_window_template_read_0             1,889          0.906                 0.858
    schedule_bank_read_0                        1,828          0.875                 0.763
    schedule_window_template_read_2             1,796          0.845                 0.848
    schedule_surface_read_0                     1,729          0.812                 0.808
    schedule_window_write_0                     1,718          0.804                 0.824
    schedule_bank_write_3                       1,720          0.764                 0.709
    (10 more, 0.44 to 1.36 mm)                                 0.206 to 0.600       0.198 to 0.569

final-9's routed sign-off had ``u_window_a.u_macro/clk0``, the end of the fifth of these, as its worst slew pin (1.25 ns).
Repeaters on the hang nets (``clkbuf_16``, on the L from the hang buffer to the pin) were tried on final-12's placement, with the rest of the tree step as in the flow (probes pH and pH2, 2 threads and 1 thread, to the tree step only):

- one every 400 um (pH): every hang stage under 0.2 ns of slew at ss, but the hang delay model rose from 0.00035 to 0.00096 ns/um, and the write ports of ``u_bank1_lo`` and ``u_window_a`` came 0.84 and 0.76 ns late even from their clocks' pin-buffer nets;
- one for every 900 um of distance (pH2, the flow since commit 6bf1d0f): every scheduled pin within 0.17 ns of its offset but ``u_surface.u_macro/clk0``, 0.217 ns early, since the padding count rounded an error between 0.15 and 0.22 ns to no cell (mended in commit 5ea1aac, not yet run).

The registers whose clock slew at tt passes 150 ps sit on the builder's leaf nets under sparse groups of clk_adc and clk_reg: ``u_capture``'s gate, ``u_regs``' access gate and the free registers, whose groups the flow cut only down to 400 um and 40 registers (8 for free registers), so that a leaf of 4 to 12 registers spanned 300 to 1,000 um.
clk_dac keeps those limits, since its insertion has no margin; the other clocks have 1 ns or more to spare.
Register clock pins over 150 ps at tt, placement parasitics, on final-12's placement::

    branch limits of clk_adc, clk_pat, clk_reg          register clock pins over 150 ps
    400 um, 40 registers (8 free), final-12 as built        60
    200 um, 8 registers (pH)                                22
    200 um, 2 registers (pH2, the flow since 5ea1aac)        0

On final-12's global route the first row reads 75 register pins, on 8 leaf nets (worst 0.336 ns on clk_adc's free registers, a leaf of 4 registers spanning 490 x 1,004 um).
pH2 split ``u_capture``'s gate into 8 clones of 2 to 9 registers and ``u_regs``' access gate into 6, which gave clk_adc 12 branches under one tap level and clk_reg 18.
Its 12 hang and repeater stages still read 0.155 to 0.274 ns at tt. Sign-off's clock-slew item reports 7,645 clock pins, the sum of the four clocks' flops (6,871, 52, 157 and 565), so it appears not to count the macro pins; they stay under the 0.75 ns slew limit at ss.
The figures after routing are final-13's (``final-12.rst``).
