final-20: final-19's detailed route with two timing rounds
==========================================================

final-20 is final-19's detailed route (``final-19.rst``, the rerun of commit 8e929f4) with the two timing rounds that commit 6063b60's ``make final`` runs on it (``DPR_ROUTED_ROUNDS`` ``timing timing`` in ``flow/eco.mk``), then the flow's finish.
The rounds ran as ``routed-eco-19.rst`` gives them (ecoF): the first through ``make eco-rounds`` at commit 9fcc00a, the second by hand from its database, with the settings that ``flow/eco.sh`` gives a second round, at commit 6063b60, whose placement fallback the second round needed; commit 6063b60 changes nothing that the first round runs.
Both at 14 threads, the first on cores 0 to 13 and the second on cores 0 to 14, on 2026-12-29; the second round's database became ``5_2_route.odb``, and the finish stages ran as ORFS's ``do-5_3_fillcell`` to ``do-gds`` targets at 14 threads, since the build folder was a copy whose file dates would have sent ``make final`` back to synthesis.
The name ECO renamed no net.
``signoff run signoff/dpr.toml --record`` (cores 0 to 9), ``make project-checks`` (10 to 12), ``make handoff-views top-load top-load-bad`` and ``make images`` (13 and 14) ran side by side on commit 6063b60's files, from 18:20 UTC.

What the rounds changed
-----------------------

- the 8 detours of final-19 and 9 nets of the first round whose guides were copied from the nets above them, each routed again in its pins' box;
- one of the schedule's delay cells out in front of ``u_bank1_lo.u_macro/clk1``, one delay cell in front of each of the write ports of ``u_window_b`` and the template, two of the balancer's delay cells out (insertion target 3.936 ns, the latest register with no delay cell above it), leaf buffers beside ``u_regs.reg_irq`` and one ``u_capture`` register;
- ``repair_design`` resized 33 cells and put in 8 buffers, setup repair resized 12 cells, hold repair put in 2 buffers; 193 nets routed again in all, each round's detailed route ending with no violation.

Figures on the flow's extraction (slow and fast corners): setup -0.298 to +0.060 ns, hold +0.089 to +0.092 ns, slew and capacitance misses 179 to 55, antenna nets 170 to 173; the flow's final report gives a worst slack of +0.06 ns.

Sign-off
--------

``signoff run signoff/dpr.toml --record`` (18:20 to 19:08 UTC)::

    SIGNOFF FAIL dpr (not signed off): 25 passed; failed: slack, clocks; open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record

slack and clocks failed only on the pending list: each says "nothing fails under the pending row ... remove the row", for ``dpr:slack`` and ``dpr:clocks``, which final-19's misses had needed.
Every slack item passes: setup at ss in the functional mode +0.065 ns (``u_bank0_hi.u_macro/dout1[8]`` to ``u_sequencer.dwell_count[8]``), hold +0.116 ns at ff, both modes and every corner.
Every clock item passes: clock slew at tt 147.55 ps at worst (``u_fit.upd_valid``), 0 of 7,656 pins over 150 ps.
With the two rows removed (commit of this record), ``signoff run signoff/dpr.toml --only slack,clocks --out`` into a folder of its own on the same database gave slack 48 of 48 and clocks 28 of 28 items passed (SIGNOFF PARTIAL, 2 passed), and the whole ``signoff run signoff/dpr.toml`` with the new list, into a folder of its own (19:14 to 19:57 UTC, cores 0 to 13), gave::

    SIGNOFF OPEN dpr (not signed off): 28 passed; open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults

Open:

- antenna: 173 nets (final-19: 170);
- electrical: 88 slew pins at ss (worst ``u_surface.u_macro/din0[7]`` 1.015 ns, then the input of the clk_reg tap ``ctree_clk_reg_tap1_6``, 1.01 ns), 2 capacitance pins at ss (``u_bank0_lo.u_macro/dout1[6]`` 30.06 fF and ``dout1[0]`` 28.59 fF, against 27.56) and 1 at tt; every slew pin at tt and every pin at ff passes.

Routing, DRC (236 KLayout rules, fill in the GDS), LVS, crossings, equivalence, gate simulation, mutants, IR (0.18%, 3.28 mV) and power (77.04 mW on the workload at tt) pass.

Project checks and hand-off
---------------------------

``make project-checks``: FAIL, on the clock report at ss alone: clk_dac's insertion 3.939 ns against 3.5 (final-19: 3.979 ns). Every scheduled port is within its tolerance (``u_bank1_lo.u_macro/clk1`` -0.016 ns, ``u_window_b`` write +0.019 ns, template write -0.024 ns; the largest error 0.131 ns, ``u_bank0_lo.u_macro/clk1``), the skews are clk_dac 0.325, clk_adc 0.531, clk_pat 0.230 and clk_reg 0.375 ns, and the read-data hold windows 0.295 ns or more at ss and 0.732 ns or more at ff.
SCAN SHIFT PASS through all eight chains, XSIM PASS, HOLD BUFFERS PASS (0.74% of standard-cell area), POWER RATIO PASS (13.1% at tt, 14.6% at ss, limit 15%), and the floorplan check passes with placed utilization 60.0%.
Hand-off: every view written (HANDOFF PASS), TOP LOAD PASS, and the moved-pin case rejected.

Reset-order bounds (the functional SDC, the flow's extraction, ``report_checks`` as in ``routed-eco-19.rst``): the reset pins reach the foreign reset stages in 0.30 to 0.40 ns at ss (slack +0.43 ns or more against 1.5 ns), and the toggles reach their first stages in 2.08 ns or more at ff (slack +0.13 ns or more against 2.0 ns).

Against final-19 and final-15
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - final-20
     - final-19
     - final-15
   * - setup at ss, func
     - +0.065 ns
     - -0.310 ns, 2 endpoints
     - +0.035 ns
   * - hold
     - +0.116 ns
     - +0.116 ns
     - met
   * - clock slew at tt (sign-off)
     - 0 pins, worst 147.55 ps
     - 3 pins, worst 818.51 ps
     - 3 pins, worst 207.5 ps
   * - clk_dac insertion at ss
     - 3.939 ns
     - 3.979 ns
     - 3.664 ns
   * - scheduled ports at ss
     - all within 0.2 ns
     - 3 outside
     - window write ports outside
   * - slew and capacitance pins at ss
     - 88 and 2
     - 233 and 4
     - 224 and 3
   * - antenna nets
     - 173
     - 170
     - 174
   * - idle power ratio
     - 13.1% tt, 14.6% ss
     - 13.2%, 14.7%
     - 13.4%, 15.0%
   * - placed utilization
     - 60.0%
     - 60.0%
     - not read
   * - IR drop
     - 0.18%
     - 0.18%
     - not read
   * - hold buffers
     - 0.74%
     - 0.74%
     - not read

Open
----

- final-20 is not signed off: the antenna nets (173, three more than final-19's) and the slew and capacitance pins (88 and 2 at ss) stay open, and the clock report fails clk_dac's insertion (3.939 ns, past final-15's 3.664 ns), which the clock gates' branches decide (``routed-eco-19.rst``).
- No antenna round has run after the timing rounds.
- ``make final`` from a clean checkout runs the two timing rounds through ``flow/eco.sh``; that whole chain has not been run in one piece: the first round ran so at commit 9fcc00a and the second by hand at commit 6063b60.
