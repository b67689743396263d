# Missouri-DPR

Missouri-DPR (`dpr`) is the drift-corrected dwell-point rasterizer of an electron-beam mask repair tool's beam controller.
It plays a repair site as a serpentine list of dwells, one per 80 MHz clk_dac cycle at most, through a 2x2 warp and a drift offset to the deflection DAC.
Every few milliseconds it rasters a 40x40 reference-mark window, correlates it against a 32x32 template over 9x9 lags, fits the subpixel peak and updates a position-and-rate drift predictor while the site goes on.
It is one flat sky130hd block with four asynchronous clocks, eight OpenRAM SRAM macros and 51,214 synthesized cells, taken through OpenROAD-flow-scripts with the project's own floorplan, pin, power-grid, scan and placement hooks.

![Layout of final-15, the current flow routed to its end (cells and macros; made by `make images` from its 6_final.odb and scaled to 800 px)](runs/final15_layout.png)

## Status

The RTL is frozen at commit dc8db38 (12 bench runs, coverage 99.86% of lines and 98.36% of branches, mutant bars met with 3 survivors, listed in `signoff/pending`).

The block is **not signed off**: no routed database has had SIGNOFF PASS.
Release 1.0 (tag `v1.0`) is release-3, `make signoff` on a clean clone of commit 42f7dd0 (`runs/release-3.rst`); its figures stay in that record.

The routed figures below come from final-15 (`runs/final-15.rst`), `make signoff` of commit fd1093f from a clean clone, unless the run column says otherwise.
Its detailed route ended with no violation after 28 passes (3 h 28 min at 14 threads), the first of the current flow to do so; its global route and its first 15 detailed-route passes give pD's figures exactly (`runs/final-14.rst`).

- **final-15**: `SIGNOFF FAIL dpr (not signed off): 23 passed; failed: routing, drc, lvs, record; open: antenna, clocks, electrical`. Routing, DRC, LVS and the record pass every item of their own and fail only on their pending rows, which said they would fail; with those rows taken out, a second run of the command on the same database (commit bd8a28f) gave `SIGNOFF OPEN dpr (not signed off): 27 passed; open: antenna, clocks, electrical`. **Every timing item passes in both modes at ss, tt and ff** (setup +0.035 ns, hold +0.120 ns). Open: 174 antenna nets, 224 slew and 3 capacitance pins, 3 clock pins over 150 ps at tt.
- The project checks on final-15, run beside the sign-off command on the same database: SCAN SHIFT PASS (all eight chains), XSIM PASS, HOLD BUFFERS PASS (0.56%), POWER RATIO PASS (13.4% tt, 15.0% ss), `scripts/check_floorplan.tcl` PASS, `scripts/clock_report.tcl` PASS at ff and FAIL at ss (clk_dac insertion 3.664 ns, and the clk_adc write ports of both windows 0.30 and 0.35 ns early). Its `make handoff` passed: every view written and the top-level load test passing at ss and ff in both modes, with its moved-pin case failing as it must.

The repair rounds on the routed database, which would take the open classes on, route clean on final-15's detailed route once each session runs one detailed route (commit c860703), but no round has yet been kept with figures as good as final-15's, so no database after final-15's has been signed off or measured by sign-off (`runs/routed-eco.rst`: fin16 to fin16e, commits c860703 to 6b05af5; fin16e's timing round took setup to +0.043 ns and the rule misses from 188 to 55 on the flow's extraction, but hold to -0.061 ns).

The open items, each with its figure, are in `signoff/pending` and below.

| target | required | measured | run | state |
|---|---|---|---|---|
| global route on met1 to met4 | no overflow | 0 | final-15 | met |
| routing, DRC, LVS | clean | 0 routing violations after 28 passes, DRC clean with fill in the GDS (236 rules), LVS clean (131,898 instances) | final-15 | met |
| setup, ss 1.60 V 100 C, 5% OCV, both modes | met | func +0.035 ns (`u_bank0_lo` read data to `u_sequencer.dwell_x[0]`), shift +4.96 ns | final-15 | met |
| hold, ss, tt and ff | met | +0.120 ns (ff), +0.144 ns (ss), both modes | final-15 | met |
| insertion delay at ss | at most 3.5 ns | clk_dac 3.664 ns (`scripts/clock_report.tcl`, latest derated arrival; final-9: 3.519), clk_adc 2.191, clk_pat 1.510, clk_reg 2.515 ns | final-15 | open |
| skew among unscheduled flops at ss | at most 0.6 ns | clk_dac 0.523, clk_adc 0.287, clk_pat 0.148, clk_reg 0.294 ns | final-15 | met |
| scheduled arrivals at ss | within 0.2 ns | every read port within 0.17 ns; the clk_adc write ports of `u_window_a` and `u_window_b` 0.304 and 0.345 ns early; every other write port within 0.17 ns | final-15 | open |
| R1 read-data hold window | positive | 0.020 ns or more at ss (`u_template` `dout1`), 0.608 ns or more at ff | final-15 | met |
| clock slew at tt | at most 150 ps (sign-off) | 3 of 7,645 clock pins over, worst 207.5 ps (final-9: 74, worst 417 ps) | final-15 | open |
| hold buffers | under 8% of cell area | 0.56% | final-15 | met |
| slew and capacitance | no misses | 224 pins over the slew limit at ss (worst `u_surface.u_macro/din0[6]` 1.036 ns); 3 SRAM read-data pins over capacitance at ss and tt (final-9: 657 and 4) | final-15 | open |
| antenna | none | 174 nets (79 after the global route's repair); final-14, with the antenna round: 48 | final-15; final-14 | open |
| clock domain crossings | pass | pass | final-15 | met |
| idle over sustained standard-cell power | at most 15% | 13.4% at tt, 15.0% at ss; the clock tree is 82.6% of idle power at tt; final-14: 15.1% at ss | final-15; final-14 | met on final-15, at the limit at ss |
| static IR drop per rail | at most 3% | 0.18% (3.3 mV) worst rail, macros at 5 mW each (estimate) | final-15 | met |
| die area | at most 3,080,000 um2 | 3,065,880 um2 (1,955.68 x 1,567.68 um) | final-15 | met |
| starting standard-cell utilization | 45% | 45.4% | final-2 (same floorplan) | met |
| surface cycles x lanes | at most 95,999 | 6,961 x 12 = 83,532 | bench | met |
| correction time at 12 lanes | at most 110 us | 89.8 us | bench | met |
| cells | about 37,000 planned | 51,214 synthesized (see the plan's Size section) | synthesis | over the plan |
| scan shift, four-state simulation | pass | SCAN SHIFT PASS, XSIM PASS | final-15 | met |
| port registers within 100 um of their pins | pass | every port register within 100 um (`scripts/check_floorplan.tcl` PASS) | final-15 | met |
| top-level load test on the hand-off views | pass | TOP LOAD PASS at ss and ff in both modes (`scan_out` hold at the top +0.040 ns at ff), and the moved-pin case fails as it must; every view written, with fill in the GDS | final-15 | met |

## Using it

The project needs the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the sky130A PDK in `$PDK_ROOT`.

The test command is `make ci`.
It runs the judgement cases of the repair rounds (`scripts/eco_judge_test.sh`), `signoff run signoff/dpr.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with the scan chains stitched, `signoff run --early` on that database and `scripts/check_floorplan.tcl`, and fails if any of them fails.
`.ci/run` calls it; a clean clone of commit 15ea5cf passed it (ci: PASS) in 29 min 28 s with HOME set to an empty folder on fourteen cores (`env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder> taskset -c 0-13 .ci/run`), half of them shared with a repair-round run for most of that time (later commits change documents only); commit 0bc9ed2 passed it in 35 min 46 s on seven cores and commit ee66fe3 in 22 min 37 s on fifteen.
Run flows pinned to their cores from the start: OpenROAD links libgomp, whose default thread count is the number of cores that a process may use, and a run pinned in the middle of global placement gave a database with another hash (`runs/release-3.rst`). The Makefile therefore sets `OMP_NUM_THREADS` to the stage's thread count: 8 (`NUM_CORES`) up to the global route and 14 (`ROUTE_CORES`) for the detailed route and the stages after it, so `make signoff` runs on 14 cores (`taskset -c 0-13 make signoff`).

`make signoff` runs the flow from a clean checkout to GDS (`make final`; the global-route stage repairs the antenna faults with layer jumpers and one round of diodes, `flow/route_post.tcl`; the detailed-route stage ends with `flow/eco.tcl`, which keeps the detailed route as `5_2_route_drt.odb` and runs no repair by default, `DPR_ECO_ROUNDS` and `DPR_ANTENNA_ROUNDS` in `flow/route.mk`; `make final` then runs the repair rounds on the routed database that `DPR_ROUTED_ROUNDS` in `flow/eco.mk` lists, none by default, before the fill and the GDS), renames nets that share an instance's name (`make eco-names`; the detailed route stops after 50 passes and each repair's detailed route after 12, `flow/route.mk`), runs `signoff run signoff/dpr.toml`, the project's own checks (`make project-checks`: scan shift through every chain, the four-state Icarus simulation, the clock report at ss and ff, the hold-buffer area, the idle over sustained power ratio and the floorplan check) and `make handoff`.
`make handoff` writes the hand-off views into `build/handoff/` (GDS, LEF, netlist with and without power pins, SPEF and, per mode and corner, Liberty and a stand-alone SDC) and runs the top-level load test on them, including its failing case.
`make report` gathers the exit-criterion figures of a routed database.
`make eco-rounds` runs the repair rounds on the routed database alone (`flow/eco.sh`, `flow/eco_round.tcl`, `flow/eco_clock.tcl`): each round reads the best database so far and the parasitics that the session before it extracted, makes the clock repairs, the design, setup and hold repair or the antenna diodes, routes what changed in one detailed route per session (a stop on `DRT-1231` ends the session, and the round runs again with the named nets' wires off), and is kept only if its detailed route ends with no violation and setup, hold, the slew and capacitance misses and the antenna faults come out better; a round that misses on hold alone is carried into the next round and judged with it (`DPR_ROUTED_ROUNDS=clock make eco-rounds` runs one clock round). No round has yet been kept (`runs/routed-eco.rst`); the rounds and their tests were written and run on final-15's database, at commits c860703 to 6b05af5, and have not been run on final-16's.
Other targets: `make synth`, `make place`, `make cts`, `make grt` (global route only), `make route`, `make timing STAGE=3_place`, `make density`, `make images` and `make check-floorplan`.
Flow settings sit in one file per stage (`flow/floorplan.mk`, `place.mk`, `cts.mk`, `route.mk`), and a stage is run again when the hash of its hook scripts or settings changes.
Results go to `build/`.
The reference model's self-test is `python3 model/test_model.py`, and `python3 model/gen_cases.py` regenerates `tests/cases/`.

## Where things are

| path | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table (`design_review.rst`) and the integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/dpr_tb.sv` | the self-checking testbench, twelve runs |
| `model/` | the reference model, its self-test and the case generator |
| `tests/cases/` | generated test inputs and the bad inputs each project check was seen to fail on (flow settings, RTL patches for the bench, a moved-pin LEF, power and report cases) |
| `constraints/` | SDC by mode (`dpr_func.sdc`, `dpr_shift.sdc`) and by clock and interface |
| `flow/` | ORFS settings by stage and hooks: floorplan, macros and channel blockages, pins, power grid, scan chains, clock tree and schedule, routing, the repair rounds on the routed database, the name ECO, hand-off views, the KLayout technology of the GDS merge |
| `scripts/` | the project's own checks (floorplan, clock report, hold buffers, scan shift, four-state simulation, power ratio, top-level load test), the block report and the analysis reports (channels, cell growth, congestion by layer, size by unit) |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table and a record of each deciding run |

## Known weaknesses

- No repair round on the routed database has yet been kept, so the slew and capacitance misses (224 pins at ss on final-15), the antenna faults and the clock figures that the tree step sets stay as the detailed route leaves them. The rounds of `make eco-rounds` run one detailed route per session: earlier rounds routed again in the same session after each `DRT-1231` stop, and the router then counted faults of the stopped tries, so that pE6's 87 reported violations are not in the database it wrote (the router's own check of it, in a session of its own, finds only the 3 li1 notches that final-15's detailed route has too); with one route per session the clock round routes clean in six passes (`runs/routed-eco.rst`). But a round's session times the nets it changes without parasitics (`EST-0027`): the clock round's hold repair found one of its two hold misses (hold -0.050 ns after extraction, so `flow/eco.sh` now carries such a round into the next), and the timing round's design repair put a clkbuf_1 (fin16b) or, with that barred, a clkbuf_2 (fin16c) repeater into a 1,500 um address net, which took setup to -4.30 and -1.20 ns, while it took the rule misses from 188 to 59 on the flow's extraction. With every buffer under x4 barred from that repair and the leaf buffers fed from the net above (fin16e, one timing round, commit 6b05af5), the round routed clean in 13 passes and took setup from -0.102 to +0.043 ns and the rule misses from 188 to 55, but hold to -0.061 ns, so it was not kept; a second timing round, which would repair hold on the first's extraction, has not been run, and `flow/eco.mk` lists no round by default. On fin16c's clock round, clk_dac's insertion came to 3.443 ns and both window write ports inside their tolerance, but the leaf buffers beside far registers put clk_adc's and clk_reg's skew at 0.683 and 0.636 ns against 0.6.
- The antenna repair on the global route leaves faults that detailed routing makes again: 79 nets after the global route's repair came out as 174 after detailed routing on pD and final-15 (83 and 206 on final-9). The diodes also load their nets (657 slew misses at ss against final-8's 483), and no design repair can follow them in the stage: `repair_design` stops with `EST-0104` on global-route parasitics, and after a repair on placement parasitics the detailed placement crashed in the global router's callback (`runs/antenna.rst`). Of pD's 174 antenna nets, 108 were never over the rule on the global route, 164 fail on met3 side area and 65 stand more than twice over, so no margin on the global route's repair reaches them; three rounds of diodes there (probe pA1) leave 22 nets instead of 79 but more than triple the slew misses on global-route parasitics (`runs/final-15.rst`).
- clk_dac's insertion is over its limit on the current flow (3.664 ns at ss on final-15, 3.654 ns on pD, against 3.471 ns on final-8 and 3.519 ns on final-9), whose tree has more branches and repeaters; every read port stands within its tolerance on final-15 (`runs/final-15.rst`). The clock round on the routed database, which takes 11 of the balancer's delay cells out of the late branches, brought it to 3.443 ns on fin16c, in a round not kept (`runs/routed-eco.rst`).
- clk_dac's latest arrivals are on branches that the balancer (`flow/clock_balance.tcl`) padded with delay cells, under the one tap whose routed net is slow (`ctree_clk_dac_tap1_5`, 12 loads, 0.18 ns of routed wire delay against 0.02 ns estimated): the balancer aims each branch's mean at the target, so a padded branch's latest register ends past it. Six tree-step changes (a hub buffer, a second tap level, shared pin buffers, smaller taps, leaf buffers at their registers, a take-back of delay cells on the means) each left clk_dac's latest arrival as late or later (`runs/final-15.rst`).
- 74 to 79 clock pins exceeded sign-off's 150 ps clock slew at tt on final-8 and final-9, on the builder's leaf nets under sparse register groups of clk_adc and clk_reg and under one clk_dac gate clone. The current flow cuts the smaller clocks' branches down to 200 um and 2 registers, and 3 pins are left on final-15 (worst 207.5 ps at `u_regs.u_shadow_reset_sync.sync_meta`).
- On final-9, before commit a450e25 put a buffer at each chain end, `scan_in[7]`, `scan_out[0]` and `scan_out[6]` met a flop with no buffer between, and at ff the top-level load test missed hold by 0.019 ns at `scan_out[0]` on final-8's views. On pD, with the buffers, sign-off's port-buffer item passes and the load test passes at ff with `scan_out` hold at +0.043 ns.
- Cutting clk_adc's branches small took the mean arrival of its flops about 0.5 ns earlier, and `u_window_a`, about 1.4 mm from clk_adc's tree, then stood 0.501 ns late at final-13's tree step. The flow now lets it hang from the clock pin's own net (0.115 ns early in probe pH3), which puts a second buffer input on `clk_adc`'s pin. After routing, the clk_adc write ports of both windows stood 0.30 and 0.35 ns early on pD and final-15, beyond the 0.2 ns tolerance; one delay cell in front of each, in fin16c's clock round (not kept), put them at +0.097 and -0.067 ns.
- The tree changes add global-route demand: on final-12's placement (no placement margins) they left the global route with 63 overflow after 60 iterations (probe pH2), while final-13's placement routed with none (pB2, pH3). Which difference between the two placements decides was not found (`runs/final-12.rst`).
- The repair margins are on for the design repair after placement only: with them after global routing too, final-13's global route stopped with `GRT-0232` in the reroute after the antenna diodes (`flow/resize.tcl`).
- The antenna round after detailed routing is off (`DPR_ANTENNA_ROUNDS` 0, `flow/route.mk`): on final-14 its 572 diodes took the antenna nets from 177 to 48 but its detailed route from 909 violations to 3,288 after 5 passes, as on release-3.
- The detailed route is the longest stage: final-15's took 3 h 28 min for 28 passes to no violation at 14 threads (`ROUTE_CORES`), with the same counts as pD's at 7 threads pass for pass; only its first passes ran about twice as fast (2 h 29 min for the first 15 passes against pD's 3 h 16 min), since a few large workers hold each later pass. A clean `make signoff` reaches the detailed route 46 minutes in and sign-off about 4 h 30 min in (`runs/final-15.rst`).
- A wide-spacing rule on the clock trunks could not be kept: three placings of it each left the global route with overflow on final-4's floorplan (plan, Clocking); it has not been tried on the current one.
- Global placement on this machine gave databases with different hashes for the same commit when the run's cores were pinned in the middle of the stage (release-2 against release-3), though every later figure matched; runs are pinned to their cores from the start.
- The sequencer gate-enable mutant is caught only by the power ratio, since the bench may not see inside the design (see `signoff/pending`).
- The SRAM Liberty views are typical only; every macro-based figure is an estimate.
