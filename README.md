# Missouri-DPR

Missouri-DPR (`dpr`) is the drift-corrected dwell-point rasterizer of an electron-beam mask repair tool's beam controller.
It plays a repair site as a serpentine list of dwells, one per 80 MHz clk_dac cycle at most, through a 2x2 warp and a drift offset to the deflection DAC.
Every few milliseconds it rasters a 40x40 reference-mark window, correlates it against a 32x32 template over 9x9 lags, fits the subpixel peak and updates a position-and-rate drift predictor while the site goes on.
It is one flat sky130hd block with four asynchronous clocks, eight OpenRAM SRAM macros and 50,029 synthesized cells, taken through OpenROAD-flow-scripts with the project's own floorplan, pin, power-grid, scan and placement hooks.

![Layout of final-20, final-19 with its two timing rounds (cells and macros; made by `make images` from its 6_final.odb)](runs/final20_layout.png)

## Status

The RTL is at commit 6767be1: the RTL frozen at dc8db38 with six functional repairs (commit afe66e5: a pause wins against a due scan and holds the dwell, the dwell held back by a scan plays right after it, `COUNTS` counts every scan that reaches the DAC outputs, the capture's sample count survives a capture reset until it is read, a fit update lands together with that cycle's rate step, and one `REF_PITCH` serves both axes of a fit) and one more: the sequencer sends the capture no end for a scan whose wait a capture reset has dropped, so that the late answer is not taken as the next scan's.
Each repair has a testbench case that fails on the RTL before it and passes after (commits 7b514fa to 30a2e42, `runs/final-16.rst`, and 96c720f, `runs/final-17.rst`).
The bench's `reset_sweep` run ends with `rst_dac_n` alone after a run of failed fits and expects the fit's result registers, `FIT_RESULT.fail_run` among them, to read 0 (Interface, Resets); with the reset of the failure run at the register port taken out (`tests/cases/bad_fail_run_reset.patch`), `signoff run signoff/dpr.toml --only bench` on a patched copy failed that run alone (`FIT_RESULT` 0x00000f00 after the reset), and 18 of 18 bench items passed on the unpatched RTL.
On commit b55b18e (RTL and testbench unchanged since) `signoff run signoff/dpr.toml --only lock,design,bench,coverage,mutants`, in `make ci` of a clean clone, passes: 12 bench runs in 38.2 s of simulation on one core beside a detailed route, coverage 100% of lines and 98.55% of branches, mutants 93.3% of all and 95.0% of control, with the 3 survivors listed in `signoff/pending` (that clone stood where no lock could be compared; `signoff lock` in the checkout passes).

The block is **not signed off**: no routed database has had SIGNOFF PASS.
Release 1.0 (tag `v1.0`) is release-3, `make signoff` on a clean clone of commit 42f7dd0 (`runs/release-3.rst`); its figures stay in that record.

The routed figures below come from final-20 (`runs/final-20.rst`): final-19's detailed route (the rerun of commit 8e929f4) with the two timing rounds that `make final` now runs on the routed database, the first through `make eco-rounds` at commit 9fcc00a and the second by hand at commit 6063b60, then the flow's finish, the name ECO, `signoff run signoff/dpr.toml --record`, `make project-checks` and the three hand-off targets on commit 6063b60's files (commit cbbdf03 then shares two procedures of the rounds' scripts without a change of behaviour, checked offline and not rerun in a round; commits 2460207 to 7496e2b add the drive split and the trunk balance to the clock repairs, which only a clock round sets off and `make final` does not run, and the same two rounds rerun through `flow/eco.sh` at commit 2460207 gave a routed database identical to final-20's, `runs/routed-eco-20.rst`). Its sign-off was SIGNOFF FAIL only because the pending rows of final-19's setup and clock-slew misses no longer had anything under them; with those rows removed, the whole sign-off on the same database gives SIGNOFF OPEN: 28 passed, antenna (173 nets) and electrical (88 slew and 2 capacitance pins at ss) open.
final-17 to final-19 trace the figures that final-16 lost against final-15 and mend their causes in the flow. final-19 (`runs/final-19.rst`, commit 429a618, `make final`'s stages and the three post targets run by hand as in final-16) routed clean and was run through sign-off: SIGNOFF FAIL, since the IR item stopped on its source points (`signoff/dpr.power.toml` held the east strap ends of final-16's outline, 1,955.68 um wide, where final-19's is 1,953.38 um). With the current outline's points (commit 4b96b2a, and `make ci` compares the table with the placed grid), the same stages run again gave the same database figures and SIGNOFF OPEN: ir passes at 0.18% (3.28 mV), with setup -0.310 ns at 2 endpoints, 170 antenna nets, 3 clock pins over 150 ps at tt (worst 818.51 ps) and 233 slew pins open; the power ratio (13.2% tt, 14.7% ss) and placed utilization (60.0%) are met, and the clock report fails clk_dac's insertion (3.979 ns) and three scheduled ports. The list below gives each cause and mend:

- idle over sustained power: the foreign reset stages pulled to the die edge split the free registers into more groups, each with the tree builder's `clkbuf_16` running in idle, and took clk_dac to a second tap level. Lone free registers now take a `clkbuf_4` of their own, small free groups are driven by their root buffer alone, and a tap takes up to 14 roots (`runs/final-17.rst`). At final-19's tree step on placement parasitics the ratio is 13.1% at tt and 14.6% at ss (final-16 15.6% and 17.2%, final-15 13.3% and 14.9%, on the same footing).
- clock slew at tt: 15 of final-16's 17 pins were on leaf nets that held such a pulled stage; at final-19's tree step no register clock pin is over 150 ps on placement parasitics (worst 139 ps). Routed, the worst pin's leaf net follows a global route of 2,125 um round the template for a half perimeter of 601 um (`runs/routed-eco-19.rst`).
- setup: the dwell registers take data from either bank of a pair 700 um apart, and final-16's placer left them beside one bank. `flow/read_paths.tcl` moves them to the midpoint of the pins (`runs/final-17.rst`). The flow's repairs aim setup at 0.1 ns; on final-19's global route setup stood at +0.122 ns after the timing repair and at -0.061 ns after the antenna diodes, on the flow's parasitics. Routed, the missing path's four gates of the smallest drive see 20 to 27% more wire capacitance than the global route estimated, and its data arrive 0.274 ns later (`runs/routed-eco-19.rst`).
- placed utilization: more repeaters, hold cells and tree than final-15. The global route now first takes out the buffers that neither timing nor the design rules need (`flow/spare_buffers.tcl`), and the design repair puts back what a rule needs: 530,434 um2 of logic on final-19's global route, 60.0% (PASS; final-17 60.1%).
- the global route: the gap between `u_bank1_hi` and the template, through which the register port's nets and the north banks' and the template's write ports reach the north channel, decides how far met2 may be derated. At 15% the reroutes after the repairs ran out of tracks there, at 5% (final-17) the detailed route converged slowly, and at 10% a reroute sent a bank address net round the template. The stage now runs the repairs in `flow/route_post.tcl`, routes the whole design again after them, repairs timing again and then the antennas, with met2 at 12% (`runs/final-18.rst`).
- the detailed route: final-17's and final-18's stalled on a pocket at the east edge between the surface and window B, where the scan and DAC-y pins stand and the placer had packed the fit's divider logic beside the port registers (2,541 of final-18's 5,994 violations after five passes; final-16: 1). final-19 keeps a band 100 um wide along those pins free of logic (`flow/macros.tcl`); its detailed route converged as final-16's did (2,645 violations after five passes, none in the pocket) and ended clean after 43 passes.

final-19's losses after the detailed route are traced in `runs/routed-eco-19.rst`: the setup miss to the routed wires' capacitance on a path of weak gates; the worst clock slew pin, the worst slew pin and the worst capacitance pin to nets that the global route sent the long way round; clk_dac's insertion to the clock gates' branches, whose registers arrive at up to 3.936 ns with no delay cell above them; the late bank read port to the schedule's delay cells. The repair rounds on the routed database now route such detours again in their pins' box, take a late port's schedule delay cells out, trim the insertion only down to the latest bare branch, route again a net that a round leaves without wire, and legalize with the cells near the changed ones free when a fully held placement fails (commits a83a1b0 to 6063b60). Two timing rounds on final-19's detailed route made final-20: setup +0.065 ns at ss (final-19 -0.310, final-15 +0.035), no clock pin over 150 ps at tt (final-19 3, worst 818.51 ps), every scheduled port within 0.2 ns, 88 slew and 2 capacitance pins at ss (final-19 233 and 4, final-15 224 and 3), with hold (+0.116 ns), the power ratio (13.1% tt, 14.6% ss), placed utilization (60.0%), IR drop (0.18%) and hold buffers (0.74%) as good as final-19's; the antenna nets rose from 170 to 173, and clk_dac's insertion is 3.939 ns (final-19 3.979, final-15 3.664).

| target | required | measured | run | state |
|---|---|---|---|---|
| global route on met1 to met4 | no overflow | 0 | final-19 (final-20's global route) | met |
| routing, DRC, LVS | clean | 0 routing violations (43 passes, and each round's route), DRC clean with fill in the GDS, LVS clean | final-20 | met |
| setup, ss 1.60 V 100 C, 5% OCV, both modes | met | func +0.065 ns (`u_bank0_hi` read data to `u_sequencer.dwell_count[8]`); every mode and corner passes | final-20 | met |
| hold, ss, tt and ff | met | +0.116 ns, both modes | final-20 | met |
| reset port ahead of the toggles it clears | constrained and met | pins to foreign reset stages 0.40 ns at most at ss; toggles to their first stages 2.08 ns at least at ff (flow extraction) | final-20 | met |
| insertion delay at ss | at most 3.5 ns | clk_dac 3.939 ns (`scripts/clock_report.tcl`, latest derated arrival), clk_adc 2.973, clk_pat 2.244, clk_reg 2.880 ns | final-20 | open |
| skew among unscheduled flops at ss | at most 0.6 ns | clk_dac 0.325, clk_adc 0.531, clk_pat 0.230, clk_reg 0.375 ns | final-20 | met |
| scheduled arrivals at ss | within 0.2 ns | every read and write port within 0.132 ns | final-20 | met |
| R1 read-data hold window | positive | 0.295 ns or more at ss (`u_surface` `dout1`), 0.732 ns or more at ff | final-20 | met |
| clock slew at tt | at most 150 ps (sign-off) | 0 of 7,656 clock pins over, worst 147.55 ps (final-19: 3, worst 818.51 ps; final-15: 3, worst 207.5 ps) | final-20 | met |
| hold buffers | under 8% of cell area | 0.74% | final-20 | met |
| slew and capacitance | no misses | 88 pins over the slew limit at ss (worst `u_surface.u_macro/din0[7]` 1.015 ns), 2 SRAM read-data pins over capacitance at ss (worst `u_bank0_lo` `dout1[6]` 30.06 fF), 1 capacitance pin at tt | final-20 | open |
| buffer at each port | every port | every port (sign-off's port-buffer item) | final-20 | met |
| antenna | none | 173 nets (final-19: 170, 72 after the global route's repair) | final-20 | open |
| clock domain crossings | pass | pass | final-20 | met |
| idle over sustained standard-cell power | at most 15% | 13.1% at tt, 14.6% at ss | final-20 | met |
| static IR drop per rail | at most 3% | 0.18% (3.28 mV) worst rail, macros' power an estimate | final-20 | met |
| die area | at most 3,080,000 um2 | 3,062,275 um2 (sign-off's figure) | final-20 | met |
| starting standard-cell utilization | 45% | 45.2% | final-20 | met |
| placed utilization | at most 60% (`scripts/check_floorplan.tcl`) | 60.0% | final-20 | met |
| surface cycles x lanes | at most 95,999 | 6,961 x 12 = 83,532 | bench | met |
| correction time at 12 lanes | at most 110 us | 89.8 us | bench | met |
| cells | about 37,000 planned | 50,029 synthesized at commit 6767be1 (see the plan's Size section) | synthesis | over the plan |
| scan shift, four-state simulation | pass | SCAN SHIFT PASS, XSIM PASS | final-20 | met |
| port registers within 100 um of their pins | pass | every port register within 100 um (sign-off) | final-20 | met |
| top-level load test on the hand-off views | pass | TOP LOAD PASS at ss and ff in both modes, and the moved-pin case fails as it must; every view written (HANDOFF PASS) | final-20 | met |

## Using it

The project needs the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the sky130A PDK in `$PDK_ROOT`.

The test command is `make ci`.
It runs the judgement cases of the repair rounds (`scripts/eco_judge_test.sh`), `signoff run signoff/dpr.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with the scan chains stitched, `signoff run --early` on that database, `scripts/check_floorplan.tcl` and the power-source check, and fails if any of them fails.
The power-source check (`make power-sources-check`) writes the feed points of sign-off's IR item from the placed database's grid with `scripts/power_sources.tcl` and compares them with `signoff/dpr.power.toml`: the outline follows the synthesized cell area (`flow/floorplan.tcl`), so a change of the RTL moves the east ends of the met5 straps, and `make power-sources` writes the table again. Its failing case (`make power-sources-check-bad`) compares the grid's points with a table of another outline (`tests/cases/power_sources_other_outline.toml`), which must fail.
`.ci/run` calls it; a clean clone of commit 7496e2b passed it (ci: PASS) in 31 min with HOME set to an empty folder on cores 0 to 9 (`env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=<empty folder> taskset -c 0-9 .ci/run`), beside a repair round on cores 10 to 14; later commits change documents and records, and commit 25de29f shares one procedure of `flow/eco_clock.tcl`, which `make ci` does not run, without a change of behaviour (checked offline on the split round's database; no round has run on that text).
Run flows pinned to their cores from the start: OpenROAD links libgomp, whose default thread count is the number of cores that a process may use, and a run pinned in the middle of global placement gave a database with another hash (`runs/release-3.rst`). The Makefile therefore sets `OMP_NUM_THREADS` to the stage's thread count: 8 (`NUM_CORES`) up to the global route and 14 (`ROUTE_CORES`) for the detailed route and the stages after it, so `make signoff` runs on 14 cores (`taskset -c 0-13 make signoff`).

`make signoff` runs the flow from a clean checkout to GDS (`make final`; the global-route stage, `flow/route_post.tcl`, takes out the buffers that neither timing nor the design rules need, runs the design and timing repairs, routes the whole design again, repairs timing again and then the antenna faults with layer jumpers and one round of diodes; the detailed-route stage ends with `flow/eco.tcl`, which keeps the detailed route as `5_2_route_drt.odb` and runs no repair by default, `DPR_ECO_ROUNDS` and `DPR_ANTENNA_ROUNDS` in `flow/route.mk`; `make final` then runs the repair rounds on the routed database that `DPR_ROUTED_ROUNDS` in `flow/eco.mk` lists, two timing rounds by default, before the fill and the GDS), renames nets that share an instance's name (`make eco-names`; the detailed route stops after 50 passes and each repair's detailed route after 12, `flow/route.mk`), runs `signoff run signoff/dpr.toml`, the project's own checks (`make project-checks`: scan shift through every chain, the four-state Icarus simulation, the clock report at ss and ff, the hold-buffer area, the idle over sustained power ratio and the floorplan check) and `make handoff`.
`make handoff` writes the hand-off views into `build/handoff/` (GDS, LEF, netlist with and without power pins, SPEF and, per mode and corner, Liberty and a stand-alone SDC) and runs the top-level load test on them, including its failing case.
`make report` gathers the exit-criterion figures of a routed database.
`make eco-rounds` runs the repair rounds on the routed database alone (`flow/eco.sh`, `flow/eco_round.tcl`, `flow/eco_clock.tcl`): each round reads the best database so far and the parasitics that the session before it extracted, makes the clock repairs, the design, setup and hold repair or the antenna diodes, routes what changed in one detailed route per session (a stop on `DRT-1231` or `DRT-0206` ends the session, and the round runs again with the named nets' wires off), and is kept only if its detailed route ends with no violation and setup, hold, the slew and capacitance misses and the antenna faults come out better; a round that misses on hold alone is carried into the next round and judged with it (`DPR_ROUTED_ROUNDS=clock make eco-rounds` runs one clock round); a reroute round moves the cells of `DPR_ECO_CELLS` and routes their nets and those of `DPR_ECO_NETS` again, to mend a detailed route's last violations, and with `DPR_ECO_RESET_STAGES` 1 puts the foreign reset stages' buffers in (final-16's, at commit d3bafeb, `flow/eco.mk`); an area round takes out up to `DPR_ECO_AREA` um2 of buffers that neither timing nor the design rules need, chosen as the global route's area step chooses them (`flow/spare_buffers.tcl`), and routes their nets again (`make eco-rounds DPR_ROUTED_ROUNDS=area`; it has not run on a detailed route). A detour round takes the wires and guides off the nets whose route is more than twice their pins' half perimeter and 150 um longer (up to 16 pins, their box clear of the macros), gives them guides over their pins' box and routes them again; a timing round makes the detours first, and a net that a round's detailed route leaves with no wire is routed again in its pins' box in the same session. A clock round splits the drive of a trunk or tap buffer whose output slew at ss is above 0.45 ns, for a clock past its insertion target, with a second `clkbuf_16` beside it, and repairs no timing in that session; the next round's clock repairs give the earlier half of a split trunk delay cells, and `flow/eco.sh` carries the split round into it (`runs/routed-eco-20.rst`). On final-19's detailed route two timing rounds were kept and made final-20 (`runs/routed-eco-19.rst`, commits a83a1b0 to 6063b60); no clock, detour or antenna round has been kept (`runs/routed-eco.rst` on final-15's database, at commits c860703 to 6b05af5).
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

- The fixes for final-16's setup miss, idle power, clock slew and utilization were judged at the tree step and the global route, on placement and global-route parasitics (`runs/final-17.rst` to `runs/final-19.rst`); on final-19's routed database the power ratio and utilization held, while setup (-0.310 ns), the worst clock slew pin (818.51 ps) and clk_dac's insertion (3.979 ns) came out worse than final-16's. Their causes are traced in `runs/routed-eco-19.rst`; the global route's estimate of wire capacitance, which its timing repair aims at, runs some 25% under the routed figure on the missing path, and the flow's global-route stage has not been changed for it.
- The repair rounds: a round's setup repair times the nets it changes with wire-load models (`EST-0027`), so the first of final-20's rounds saw +0.017 ns where its routed figure was -0.275 ns and the second, on the first's extraction, closed it; a net rerouted out of a detour moves its registers' clock, which the same round's hold repair does not see (`u_reg_reset_sync.stage_q` -0.14 ns at ff after the first round, mended by the second); the detour selection reads a net's length from its guides, which for a round's new nets are copied from the net above; the rounds' rerouted nets took the antenna nets from 170 to 173, and no antenna round has run after them; and `make final`'s finish after the rounds has not been run in one piece from a clean checkout: the two rounds through `flow/eco.sh` alone, rerun at commit 2460207 on final-19's detailed route, gave a `5_2_route.odb` identical to final-20's (`runs/routed-eco-19.rst`, `runs/routed-eco-20.rst`).
- The gap between `u_bank1_hi` and the template holds the global route to met2 at 12%: at 15% the reroutes after the repairs overflow there and after a second route the reroute of the antenna diodes did not end (probe t4), and the router's region adjustment, which would derate the gap alone, gave met2 a capacity eighteen times too large on this database and is not used (`runs/final-18.rst`). The stage routes the whole design twice, and the second route costs setup that a second timing repair wins back (final-19: -0.461 ns after it, +0.122 ns after the repair).
- The antenna diodes on the global route cost final-19 0.18 ns of setup on the flow's parasitics (-0.061 ns after them), and no repair can follow them in the stage (`runs/antenna.rst`).
- The global route's area step calls `remove_buffers`, which stopped OpenROAD with signal 11 in the global router's callback on one placement (probe 19a, 60 um band) and not on three others.
- The dwell registers' move to the midpoint of their pins (`flow/read_paths.tcl`) puts 51 registers and 186 gates on a few points, and the legalized cluster held 234 of final-18's 5,994 violations after five passes of the detailed route.
- A rebuild from synthesis of final-17's stages at commit 7ba3c79 gave the same placed databases and a tree-step database with the same cells, masters and locations in another order, so its hash differs.
- `make handoff` depends on `make final`, whose stage check reruns every stage whose hook scripts changed: final-16's hand-off was run through `make handoff-views top-load top-load-bad`.
- The global route depends on the placement: the first placement of the repaired RTL left it 81 over along window B's top edge, with 766 cells in the east half of the gap between window B and the template, and keeping logic out of the whole gap routed it with no overflow (`runs/final-16.rst`). The detailed route of final-16 kept one met1 short for its last 24 passes; rerouting the two nets alone left it, and moving the nand2 under it by 5 um mended it. That reroute round names final-16's own nets and cell, so `flow/eco.mk` runs no round by default.
- The testbench's case for the capture's stale end catches the fault only while the next scan starts before the stale answer arrives, about 11 cycles after the tail, which its short dwells ensure; with long dwells it would pass on the faulty RTL. The case for a pause against a due scan catches the fault only when a fit ends in the first cycle of a dwell, about two fits in three (fit 2 of 5 with seed 1). The case for `REF_PITCH` checks that no fit mixes two pitches and that both are seen across a sweep of the `APPLY`, not the 75-cycle figure of Interface, Fit, which follows from the RTL (the copy in the first of the three scaling cycles) and is not measured. With the bench's clock phases the old RTL's false sample_bad showed only for `rst_adc_n` 5 to 7 cycles after the tail. The bench's reference monitor still accepts a scan right after a tail, which the repaired rule no longer allows; no case reaches it.
- final-20's two timing rounds are the first rounds kept (above). Before them no timing, clock or antenna round on the routed database had been kept, so the slew and capacitance misses (224 pins at ss on final-15), the antenna faults and the clock figures that the tree step sets stay as the detailed route leaves them. The rounds of `make eco-rounds` run one detailed route per session: earlier rounds routed again in the same session after each `DRT-1231` stop, and the router then counted faults of the stopped tries, so that pE6's 87 reported violations are not in the database it wrote (the router's own check of it, in a session of its own, finds only the 3 li1 notches that final-15's detailed route has too); with one route per session the clock round routes clean in six passes (`runs/routed-eco.rst`). But a round's session times the nets it changes without parasitics (`EST-0027`): the clock round's hold repair found one of its two hold misses (hold -0.050 ns after extraction, so `flow/eco.sh` now carries such a round into the next), and the timing round's design repair put a clkbuf_1 (fin16b) or, with that barred, a clkbuf_2 (fin16c) repeater into a 1,500 um address net, which took setup to -4.30 and -1.20 ns, while it took the rule misses from 188 to 59 on the flow's extraction. With every buffer under x4 barred from that repair and the leaf buffers fed from the net above (fin16e, one timing round, commit 6b05af5), the round routed clean in 13 passes and took setup from -0.102 to +0.043 ns and the rule misses from 188 to 55, but hold to -0.061 ns, so it was not kept; no second timing round ran on final-15's database. On fin16c's clock round, clk_dac's insertion came to 3.443 ns and both window write ports inside their tolerance, but the leaf buffers beside far registers put clk_adc's and clk_reg's skew at 0.683 and 0.636 ns against 0.6.
- The antenna repair on the global route leaves faults that detailed routing makes again: 79 nets after the global route's repair came out as 174 after detailed routing on pD and final-15 (83 and 206 on final-9). The diodes also load their nets (657 slew misses at ss against final-8's 483), and no design repair can follow them in the stage: `repair_design` stops with `EST-0104` on global-route parasitics, and after a repair on placement parasitics the detailed placement crashed in the global router's callback (`runs/antenna.rst`). Of pD's 174 antenna nets, 108 were never over the rule on the global route, 164 fail on met3 side area and 65 stand more than twice over, so no margin on the global route's repair reaches them; three rounds of diodes there (probe pA1) leave 22 nets instead of 79 but more than triple the slew misses on global-route parasitics (`runs/final-15.rst`).
- clk_dac's insertion is over its limit on the current flow (3.664 ns at ss on final-15, 3.654 ns on pD, against 3.471 ns on final-8 and 3.519 ns on final-9), whose tree has more branches and repeaters; every read port stands within its tolerance on final-15 (`runs/final-15.rst`). The clock round on the routed database, which takes 11 of the balancer's delay cells out of the late branches, brought it to 3.443 ns on fin16c, in a round not kept (`runs/routed-eco.rst`). On final-19 it is 3.979 ns, and 2,327 registers on the clock gates' branches arrive after 3.664 ns with no delay cell above them (latest 3.936 ns), under taps of up to 14 loads (0.93 ns a stage) and three `clkbuf_16` levels below each gate, so that taking delay cells out gains no more than 0.04 ns there (3.939 ns on final-20, `runs/routed-eco-19.rst`). The cause on final-20 is the trunk buffer and four of the five taps, each a `clkbuf_16` alone on 0.35 to 0.44 pF (output slews 0.54 to 0.68 ns at ss). A clock round that splits those drives, with a second `clkbuf_16` beside each taking half its loads (commit 2460207 on), and three timing rounds after it took clk_dac's insertion on final-20's routed database to 3.545 ns with the skew at 0.510 ns, every scheduled port within 0.132 ns and the antenna nets at 170, but left setup at -0.027 ns on the flow's extraction (after -0.739 ns in the round before); no such round was taken to sign-off, and `make final` runs none (`runs/routed-eco-20.rst`).
- clk_dac's latest arrivals are on branches that the balancer (`flow/clock_balance.tcl`) padded with delay cells, under the one tap whose routed net is slow (`ctree_clk_dac_tap1_5`, 12 loads, 0.18 ns of routed wire delay against 0.02 ns estimated): the balancer aims each branch's mean at the target, so a padded branch's latest register ends past it. Six tree-step changes (a hub buffer, a second tap level, shared pin buffers, smaller taps, leaf buffers at their registers, a take-back of delay cells on the means) each left clk_dac's latest arrival as late or later (`runs/final-15.rst`).
- 74 to 79 clock pins exceeded sign-off's 150 ps clock slew at tt on final-8 and final-9, on the builder's leaf nets under sparse register groups of clk_adc and clk_reg and under one clk_dac gate clone. The current flow cuts the smaller clocks' branches down to 200 um and 2 registers, and 3 pins are left on final-15 (worst 207.5 ps at `u_regs.u_shadow_reset_sync.sync_meta`).
- On final-9, before commit a450e25 put a buffer at each chain end, `scan_in[7]`, `scan_out[0]` and `scan_out[6]` met a flop with no buffer between, and at ff the top-level load test missed hold by 0.019 ns at `scan_out[0]` on final-8's views. On pD, with the buffers, sign-off's port-buffer item passes and the load test passes at ff with `scan_out` hold at +0.043 ns.
- Cutting clk_adc's branches small took the mean arrival of its flops about 0.5 ns earlier, and `u_window_a`, about 1.4 mm from clk_adc's tree, then stood 0.501 ns late at final-13's tree step. The flow now lets it hang from the clock pin's own net (0.115 ns early in probe pH3), which puts a second buffer input on `clk_adc`'s pin. After routing, the clk_adc write ports of both windows stood 0.30 and 0.35 ns early on pD and final-15, beyond the 0.2 ns tolerance; one delay cell in front of each, in fin16c's clock round (not kept), put them at +0.097 and -0.067 ns.
- The tree changes add global-route demand: on final-12's placement (no placement margins) they left the global route with 63 overflow after 60 iterations (probe pH2), while final-13's placement routed with none (pB2, pH3). Which difference between the two placements decides was not found (`runs/final-12.rst`).
- The repair margins are on for the design repair after placement only: with them after global routing too, final-13's global route stopped with `GRT-0232` in the reroute after the antenna diodes (`flow/resize.tcl`).
- The antenna round after detailed routing is off (`DPR_ANTENNA_ROUNDS` 0, `flow/route.mk`): on final-14 its 572 diodes took the antenna nets from 177 to 48 but its detailed route from 909 violations to 3,288 after 5 passes, as on release-3.
- The detailed route is the longest stage: final-16's took 1 h 58 min for 50 passes at 14 threads and ended on one short (50,308 violations after the first pass against final-15's 51,974), final-15's 3 h 28 min for 28 passes to no violation at 14 threads (`ROUTE_CORES`), with the same counts as pD's at 7 threads pass for pass; only its first passes ran about twice as fast (2 h 29 min for the first 15 passes against pD's 3 h 16 min), since a few large workers hold each later pass. A clean `make signoff` reaches the detailed route 46 minutes in and sign-off about 4 h 30 min in (`runs/final-15.rst`).
- A wide-spacing rule on the clock trunks could not be kept: three placings of it each left the global route with overflow on final-4's floorplan (plan, Clocking); it has not been tried on the current one.
- Global placement on this machine gave databases with different hashes for the same commit when the run's cores were pinned in the middle of the stage (release-2 against release-3), though every later figure matched; runs are pinned to their cores from the start.
- The sequencer gate-enable mutant is caught only by the power ratio, since the bench may not see inside the design (see `signoff/pending`).
- The SRAM Liberty views are typical only; every macro-based figure is an estimate.
