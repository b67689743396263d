final-16: the layout of the repaired RTL
========================================

final-16 lays out the RTL with the functional repairs of commits afe66e5 and cb7a328 and the reset-order constraints of be707cb and 7b67d4f, with the current flow.
It was built by ``make grt`` and ``make final`` in the working tree at each commit named below (``build/`` a link to an empty folder under ``/var/cache``), on cores 0 to 13, the stages up to the global route at 8 threads and the detailed route and the stages after it at 14.
Two earlier attempts were stopped at the global route, and their causes were mended in the flow before the next.

Functional repairs and their cases
----------------------------------

Each case was added to the testbench by its own commit and run with ``signoff run signoff/dpr.toml --only bench`` on the RTL of commit 408de5a, where it failed, and on the repaired RTL (afe66e5, cb7a328), where it passed; on commit 30a2e42 ``--only lock,design,bench,coverage,mutants`` passes (25.4 s of simulation, coverage 100% of lines and 98.55% of branches).

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 46

   * - repair
     - case commit
     - run
     - first failure on 408de5a
   * - a pause wins against a due scan
     - 7b514fa
     - ``+test=fits``
     - fit 2 reached fail_limit 1 and 2 scans started before the site paused, one expected
   * - the dwell held by a scan plays next
     - 84e8e71
     - ``+test=samples``
     - no dac_strobe for the held-back dwell after 40 return settle cycles
   * - ``COUNTS`` scans ended at the DAC
     - 389afe3
     - ``+test=reset_alone +seed=1``
     - COUNTS scans ended is 0 after a scan whose raster met rst_adc_n, 1 expected
   * - the capture count survives its reset
     - cdc3d9d
     - ``+test=reset_sweep +seed=3``
     - rst_adc_n 5 cycles after the last tail cycle of a full scan gave FIT_RESULT 0x00000210, SAMPLE_COUNT 0 and STATUS.sample_bad 1
   * - a fit update lands with its rate step
     - 984c116
     - ``+test=warp``
     - dac_x stepped by -8 and dac_y by -8 between two output cycles of a playing site, then by +2
   * - one ``REF_PITCH`` per fit
     - 30a2e42
     - ``+test=rules``
     - an APPLY of REF_PITCH 4 to 9 101 cycles ahead of the fit's update moved the position by (-4, 9) codes

Global route
------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 36

   * - attempt
     - commit
     - global route
     - cause and mend
   * - 1
     - 9eccd86
     - 81 over after 60 iterations (``GRT-0116``), 58 of it on met3, along window B's top edge; at the tenth iteration the congestion lay in the east half of the gap between window B and the template (x 1,700 to 1,900 um)
     - The soft blockage covered only the gap's west corner (x 1,320 to 1,700 um), and the placer had put 766 cells there, 250 of them buffers, in 230 x 70 um. ``flow/macros.tcl`` now keeps logic out of the whole gap to the core edge (5f43efc).
   * - 2
     - 5f43efc
     - no overflow after 19 iterations, 3,142,266 um of wire (attempt 1: 3,475,481 um); setup +0.006 ns and hold +0.002 ns after the antenna repair, 59 antenna nets left
     - The functional SDC's 1.5 ns bound from the reset pins to the foreign reset stages failed at ss by 1.0 to 2.1 ns (read with the sign-off SDC and placement parasitics): the hold repair, which delays the reset ports' release into their own domains in the flow's scan-free timing, had put two ``dlygate4sd3_1`` cells on the buffer tree that the stages shared with the own reset synchronizer. ``flow/place.tcl`` now feeds the stages from the pin's own net (32f6640). The detailed route was stopped after 4 minutes.
   * - 3 (final-16)
     - 32f6640
     - no overflow after 19 iterations; setup -0.018 ns and hold +0.086 ns after the antenna repair, 68 antenna nets left (final-15: setup -0.058, hold +0.130, 79 nets)
     - The reset stages sit on the pins' nets: 0.07 to 0.09 ns from the pin at ss against 0.83 to 0.89 ns allowed, and every toggle path 2.05 ns or more at ff against 1.85 to 1.95 ns required (sign-off SDC, placement parasitics).

The tree step of attempt 3 inserted 309 hold buffers (attempt 1: 229).

Detailed route and the reroute round
------------------------------------

The detailed route of attempt 3 ran from 18:58 to 20:56 UTC at 14 threads and stopped at its 50-pass limit.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - violations after each pass
   * - final-16
     - 50,308, 37,250, 35,401, 11,647, 4,204, 2,648, 1,655, 1,205, 1,039, 886, 561, 469, 373, 272, 189, 189, 132, 132, 80, 34, 10, 10, then 1 in each of the last 24 passes
   * - final-15
     - 51,974, 38,159, 35,715, 12,649, 5,723, 3,347, 2,486, 1,837, 1,643, 1,283, 582, ... 0 (pass 27)

The last violation was a met1 short between ``_26854_`` and ``_26975_`` at (1,202.14, 833.10) um, over the B pin of the nand2 ``_67313_``.
With ``flow/eco.sh`` at commit 263987c, a reroute round that took off only the two nets' wires gave the same short after 12 passes and was not kept.
With commit 5db8df2 the round moved ``_67313_`` to the nearest free site 5 um to its right (1,211.18, 832.32), took off the wires of its nets and the two shorted ones, and routed clean.
That database was signed off once (below), and the port-buffer item then failed on the reset pins: the placement of commit 32f6640 fed the foreign reset stages from the pins' own nets.
The round of commit d3bafeb, run on the same detailed route::

    DPR_ROUTED_ROUNDS=reroute DPR_ECO_NETS="_26854_ _26975_" DPR_ECO_CELLS=_67313_ \
      DPR_ECO_SHIFT=5 DPR_ECO_RESET_STAGES=1 make eco-rounds

moved ``_67313_`` as before, put a ``buf_2`` between each reset pin and its foreign reset stages (``flow/reset_stages.tcl``, four buffers legalized with every other cell locked), took the wires off 12 nets and routed them again (its log counts 17: the line that added the reset pins' nets had a bracket slip and added 5 names that match no net, so nothing else was taken off; commit f577716 fixes the code): 1 violation after the 3rd pass, 0 after the 12th.
The round was kept with the figures of the detailed route unchanged on the flow's extraction: setup -0.129 ns, hold +0.106 ns, 92 slew and capacitance misses, 169 antenna nets.
The flow's finish (fill, GDS) and the name ECO (no net renamed) followed, with the ORFS ``finish`` target called directly, since the project's ``make final`` would have placed the design again after the change to ``flow/place.tcl``.

Sign-off
--------

``signoff run signoff/dpr.toml --record`` on final-16's database (commit 58ecc5b, 22:00 to 22:17 UTC)::

    SIGNOFF OPEN dpr (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The setup miss stands under the pending row ``dpr:slack``, added after the first run. The run wrote its figures to ``runs/signoff.csv``.
The first run, on the database of commit 5db8df2's round (21:27 to 21:43 UTC), gave ``SIGNOFF FAIL dpr (not signed off): 25 passed; failed: slack; open: antenna, clocks, electrical``, with the same figures except the port buffers (four reset pins without one) and 106 slew pins at ss.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - class
     - final-16
     - final-15
   * - slack
     - setup -0.074 ns at ss in func mode, 6 of 19,945 endpoints (``u_bank0_lo.u_macro/dout1[4]`` to ``u_sequencer.dwell_x[4]``); every other item passes in both modes at ss, tt and ff, hold +0.098 ns
     - setup +0.035 ns, hold +0.120 ns
   * - routing, DRC, LVS
     - clean (0 violations, 0 shorts, 0 opens of 58,091 signal nets; DRC with fill in the GDS)
     - clean
   * - antenna
     - 169 nets
     - 174 nets
   * - clocks
     - 26 of 28 items pass; clock slew at tt over 150 ps at 17 of 7,656 pins (358.86 ps at ``u_regs.reg_irq``), in both modes
     - 3 pins, 207.5 ps
   * - electrical
     - 116 slew pins at ss (worst ``u_bank0_lo.u_macro/addr1[4]`` 1.204 ns), 2 capacitance pins at ss, 1 of each at tt; a buffer at every port
     - 224 slew pins, 3 capacitance pins
   * - IR drop, power
     - 0.18% (3.3 mV) on VDD and VSS; 77.80 mW on the workload at tt
     - 0.18%; 77.08 mW

The reset-order bounds on final-16, read with the functional SDC and the flow's extraction (``read_spef 6_final.spef``, ``report_checks`` on the six reset stages and the twelve toggle stages): the pins reach the reset stages through their buffers in 0.29 to 0.41 ns at ss and 0.10 to 0.14 ns at ff (slack +0.48 ns or more against 1.5 ns with the stages' setup time; 0.06 to 0.08 ns at ss without the buffers, before the round), and the toggles reach their first stages in 6.06 ns or more at ss and 2.14 ns or more at ff (slack +0.20 ns or more against 2.0 ns with the hold time).

Project checks and hand-off
---------------------------

``make project-checks`` beside the sign-off command, and on the database before the last round with the same results: SCAN SHIFT PASS (all eight chains, 0 errors), XSIM PASS, HOLD BUFFERS PASS (0.66%), POWER RATIO FAIL (15.8% at tt and 17.4% at ss against 15.0%; the clock tree 85.9% of idle power at tt), ``check_floorplan`` FAIL on placed utilization alone (60.3% against 60%), and ``scripts/clock_report.tcl`` PASS at ff and FAIL at ss:

.. code-block:: text

   clock     flops insertion   limit   first    mean    last    skew   limit  result
   clk_dac    6882     3.634    3.50   3.091   3.239   3.461   0.370    0.60    FAIL
   clk_adc      52     2.575    3.50   2.062   2.278   2.453   0.390    0.60    pass
   window_write  clk_adc  u_window_a.u_macro/clk0   0.00   -0.114  -0.114    pass
   window_write  clk_adc  u_window_b.u_macro/clk0   0.00    0.077   0.077    pass

The first ``make handoff`` failed in the view step: ``scripts/handoff_timing.tcl`` names its views by a variable ``name`` and sources the SDC in the same scope, where the new loop of ``constraints/crossings.sdc`` had set ``name`` to a pin; commit a184ba1 renames the loop's variable (the constraints are unchanged).
The second was stopped: ``make handoff`` depends on ``make final``, whose stage check had begun to place the design again after the change to ``flow/place.tcl``.
On the final database ``make handoff-views top-load top-load-bad`` passed: every view written (HANDOFF PASS), TOP LOAD PASS at ss and ff in both modes, and the moved-pin case rejected.

Unchecked
---------

The causes of the higher idle power ratio, the 17 clock-slew pins and the setup miss have not been traced.
The flow at the commits after d3bafeb, which places the reset stages' buffers itself, has not been laid out.
