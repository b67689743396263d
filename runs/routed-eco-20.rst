Repairs on final-20's routed database: the drive split of clk_dac's trunk and taps
===================================================================================

final-20 (``final-20.rst``) meets setup, clock slew and every scheduled port, but clk_dac's insertion is 3.939 ns at ss against 3.5 (final-15 3.664).
This record gives the cause read on final-20, the clock repairs written for it (commits 2460207 to 7496e2b), and what they did in rounds run by hand on final-20's routed database.
Every round below starts from final-20's ``5_2_route.odb`` (the second round's ``eco_2.odb``), copied with its stage databases into a build folder of its own, OpenROAD 26Q2, on 2026-12-29 and 2026-12-30; each round ran through ``flow/eco_round.tcl`` with the settings ``flow/eco.sh`` gives, in the run's checkout at the commit named.
Figures marked "flow" are the rounds' own ``setup hold rules antennas`` lines (the flow's extraction, slow and fast corners); clock figures are ``scripts/clock_report.tcl`` at ss on the round's database and extraction.

The cause
---------

The tree step's own trunk drives clk_dac through one trunk buffer and five taps, each a ``clkbuf_16`` alone on a long net (``report_net`` at ss on final-20's extraction):

- ``ctree_clk_dac_trunk1``: 7 loads, 0.390 pF (0.351 pF of wire, taps up to 950 um away), output slew 0.601 ns; the stage takes 0.70 ns.
- taps ``tap1_1``, ``tap1_3``, ``tap1_4``, ``tap1_5``: 13 to 17 loads each, 0.35 to 0.44 pF (0.30 to 0.40 pF of wire), output slews 0.54 to 0.68 ns; each stage 0.85 to 0.93 ns. ``tap1_2`` drives 0.232 pF at 0.370 ns.

Under each tap, the clock gates' branches have three ``clkbuf_16`` levels, so that their registers arrive at up to 3.936 ns.

The mends
---------

- drive split (clock rounds, commit 2460207): a trunk or tap buffer of a clock past its insertion target, whose output slew at ss is above 0.45 ns, gets a second ``clkbuf_16`` beside it, fed from its own input net, which takes the half of its loads beyond the median of their wider extent. The split's new nets take the old net's guides. The round repairs no timing, since its session times the new halves with no wire.
- trunk halves (commit 81182ab): the earlier of a split trunk's two halves gets delay cells in front of its buffer, one for each 0.25 ns of its registers' mean lead.
- late ports also lose the rounds' own port delay cells (commit 7496e2b).
- a detailed route that stops on a broken net (``DRT-0206``) runs again with that net's wires off, and a round that split drives is carried into the next round (commit fd324ad).

The runs
--------

final-20 gives +0.060, +0.092, 55, 173 (flow); clock report: clk_dac insertion 3.939 ns, skew 0.325 ns, every scheduled port within 0.132 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - round
     - kind, commit
     - result
   * - A1
     - clock with antenna repair after the split; 2460207, 7 threads
     - the split of ``trunk1``, ``tap1_1``, ``tap1_3``, ``tap1_4`` and ``tap1_5`` (12 nets rerouted) routed clean in 4 passes, with 174 antenna nets; the antenna repair then put in 505 diodes and its detailed route ended at its pass limit with 243 violations; -0.421, -0.049, 78, 29. Not usable; the repair after the split was taken out (commit 1c0ea2b)
   * - s1
     - clock; 1c0ea2b, 14 threads
     - the same split, routed clean in 4 passes: -0.417, -0.045, 55, 174. Clock report: insertion 3.645 ns, skew 0.808 ns (the east half of the trunk, six loads within 450 um, put its registers at 2.80 to 3.02 ns, the west half at 3.14 to 3.57 ns), ``u_bank0_lo`` read port 0.234 ns late, ``u_surface`` write port 0.270 ns early
   * - s2
     - timing from s1; 1c0ea2b, 12 threads
     - the detailed route stopped on ``DRT-0206`` (checkConnectivity at ``_18541_``, a net the round had not touched)
   * - s3
     - timing from s1, ``_18541_``'s wires off; 81182ab, 14 threads
     - one balance delay cell in front of the trunk's east half (lead 0.346 ns), 7 balancer delay cells and 1 schedule delay cell out, 1 delay cell in front of the surface write port; routed clean in 7 passes: -0.017, +0.053, 54, **170**. Clock report: insertion **3.629 ns**, skew 0.510 ns; the surface write port 0.314 ns late (one ``clkbuf_2`` moved it 0.584 ns, against the 0.25 ns taken), ``u_bank0_lo`` and ``u_bank1_lo`` read ports 0.215 and 0.287 ns late
   * - s4
     - timing from s3; 7496e2b, 14 threads
     - the port delay cell and two schedule delay cells out; routed clean in 3 passes: **-0.739**, +0.053, 73, 170. Clock report: insertion **3.545 ns**, skew 0.510 ns, every scheduled port within 0.132 ns (surface write -0.086 ns). The worst path is final-19's half-cycle read, ``u_bank1_hi.u_macro/dout1[2]`` to ``u_sequencer.dwell_count[2]``: an ``o21ai_0`` with 20 fF of routed load takes 0.993 ns (1.13 ns slew)

   * - s5
     - timing from s4; ee0f591, 5 threads on cores 10 to 14
     - no clock edit (the insertion target is the bare branch's 3.545 ns); routed clean: -0.027, +0.053, 54, 170. Clock report: insertion 3.545 ns, skew 0.510 ns, every scheduled port within 0.132 ns; only clk_dac's insertion fails

No round here was taken on to the finish and sign-off, for want of time before the session's end; final-20 stays the current routed database.
The split and three timing rounds after it take clk_dac's insertion from 3.939 to 3.545 ns (final-15 3.664), keep the skew (0.510 ns) and every scheduled port inside their limits, and the antenna nets at 170 (final-19's count), with the rule misses at 54 (final-20 55) and hold at +0.053 ns; setup stands at -0.027 ns on the flow's extraction (final-20 +0.060).
The schedule's delay cells in front of the read ports step by more than a port's tolerance, so that the timing rounds after the split took the ports from late to early and back (s3, s4).
s5's database (``eco_s5.odb`` with its ``eco_s5.spef``) is the next step's start: a further timing round for setup, then the finish and sign-off.

The chain that made final-20, once more
---------------------------------------

``flow/eco.sh`` with ``DPR_ROUTED_ROUNDS="timing timing clock timing antenna"`` at commit 2460207 on final-19's detailed route, 8 threads on cores 7 to 14: round 1 (two ``DRT-1231`` retries, ``net13320`` and ``net9397``) -0.275, -0.135, 71, 176, carried for hold; round 2 +0.060, +0.092, 55, 173, kept. Its ``eco_2.odb`` is the same file as final-20's ``5_2_route.odb`` (sha256 6f20828b2e932a7a...), made in one piece from the detailed route (round 1 79 minutes, round 2 19 minutes). The third round (clock) was stopped, since s1 made the same split. Commits 81182ab to 7496e2b change nothing that the two timing rounds did there (no split pair, no late port behind a round's own delay cell, no ``DRT-0206``); that was read from the rounds' logs, not rerun.
