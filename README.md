# Missouri-DPR

Missouri-DPR (`dpr`) is the drift-corrected dwell-point rasterizer of an electron-beam mask repair tool's beam controller.
It plays a repair site as a serpentine list of dwells, one per 80 MHz clk_dac cycle at most, through a 2x2 warp and a drift offset to the deflection DAC.
Every few milliseconds it rasters a 40x40 reference-mark window, correlates it against a 32x32 template over 9x9 lags, fits the subpixel peak and updates a position-and-rate drift predictor while the site goes on.
It is one flat sky130hd block with four asynchronous clocks, eight OpenRAM SRAM macros and 51,214 synthesized cells, taken through OpenROAD-flow-scripts with the project's own floorplan, pin, power-grid, scan and placement hooks.

![Layout of the release run, release-3 (cells and macros; made by `make images` from its 6_final.odb and scaled to 800 px)](runs/release3_layout.png)

## Status

The RTL is frozen at commit dc8db38 (12 bench runs, coverage 99.86% of lines and 98.36% of branches, mutant bars met with 3 survivors, listed in `signoff/pending`).

The block is **not signed off**: no routed database has had SIGNOFF PASS.
Release 1.0 (tag `v1.0`) is release-3, `make signoff` on a clean clone of commit 42f7dd0 (`runs/release-3.rst`); its figures stay in that record.
The routed figures below come from final-8 and final-9 (`runs/final-9.rst`), the last runs that reached sign-off; both ran the flow of commit ad68f6e with small later changes:

- **final-9** (commit 583b11c, routed from final-8's clocked database at 7 threads, with the antenna repair on the global route): `SIGNOFF FAIL dpr (not signed off): 22 passed; failed: drc, slack, record; open: routing, antenna, lvs, clocks, electrical`. DRC and slack failed only on their pending rows: DRC is clean with fill in the GDS, and **every timing item passes in both modes at ss, tt and ff** (setup +0.036 ns, hold +0.126 ns). One met1 short is left in routing and LVS, where the pass limit of that time (36) stopped the detailed route at 1 violation.
- **final-8** (commit d079a7b, no antenna repair), `make final` from a clean clone at 8 threads, its detailed route at 0 violations: `SIGNOFF FAIL dpr (not signed off): 22 passed; failed: routing, drc, lvs, record; open: antenna, slack, clocks, electrical`, where routing, DRC and LVS failed only on their pending rows: **routing, DRC and LVS are clean**. Its setup misses by 0.043 ns on one endpoint.

The project checks on final-9: SCAN SHIFT PASS, XSIM PASS, HOLD BUFFERS PASS (0.49%), POWER RATIO PASS (12.0% tt, 13.5% ss), `scripts/check_floorplan.tcl` PASS, `scripts/clock_report.tcl` PASS at ff and FAIL at ss (clk_dac insertion 3.519 ns against 3.5, and two scheduled read ports 0.046 and 0.071 ns beyond their tolerance); `make handoff` FAIL only on the top-level load test's hold at `scan_out[0]` at ff (0.020 ns), with every view written and the fill counted in the GDS.
`runs/signoff.csv` holds final-9's figures, written by `signoff run signoff/dpr.toml --record` on its database, which gave `SIGNOFF OPEN dpr (not signed off): 24 passed; open: routing, antenna, lvs, clocks, electrical`.
The open items, each with its figure, are in `signoff/pending` and below.

Since final-9 (`runs/final-12.rst`):

- final-10 and final-11, in their detailed routes, were lost with the machine; they left no figure past the global route.
- **final-12** (commit 18f5818: final-10's flow with the bank, window and template read offsets of -0.5 ns) ran `make signoff` from a clean clone at 8 threads. Its global route had no overflow, setup +0.065 ns and hold +0.110 ns after the antenna repair, and 83 antenna nets; its detailed route, started 23:41 UTC, stood at 102 violations after pass 18 at 04:10 UTC (final-8: 56 after pass 18), and the run was stopped at 04:12 UTC during pass 19 so that this work could land between runs: final-12 has no sign-off figure.
- The flow of this main (merges e609a66 and 4d8b9e6, and commits 02f2bde and ee66fe3, which change how, not what) adds the fixes that final-9 and final-12's early stages called for: the design repair after placement aims 30% short of the slew limit and 20% short of the capacitance limits, each hang net from the tree to a macro clock pin gets a repeater for every 900 um, the branches of clk_adc, clk_pat and clk_reg are cut down to 200 um and 2 registers, write ports early by 0.15 ns or more are padded, a scheduled macro may hang from its clock pin's own net, one antenna round follows detailed routing, and `OMP_NUM_THREADS` is pinned to `NUM_CORES`. **It has not been routed.** Probes judged it at the tree step and the global route (`runs/clock-tree.rst`, `runs/final-12.rst`): against final-12, register clock pins over 150 ps at tt fell from 60 to 0 at the tree step (placement parasitics) and from 75 to 17 at the global route, and slew pins over the limit at ss from 85 to 38 at the global route (probe pH3, this main's flow on final-13's placement at 3 threads), with setup -0.058 ns and hold +0.130 ns there against final-12's +0.065 and +0.110 ns. Its first full run, final-13, kept the margins after global routing as well and stopped there with `GRT-0232` (since commit 02f2bde `flow/resize.tcl` sets them for the repair after placement alone); at its tree step, `u_window_a`'s clk_adc write port stood 0.501 ns late, and hung from the pin's net it stood 0.115 ns early, with every scheduled pin within 0.18 ns of its offset (probe pH3).

Figures from final-9 unless the run column says otherwise.

| target | required | measured | run | state |
|---|---|---|---|---|
| global route on met1 to met4 | no overflow | 0 (17 iterations) | final-8, final-9 | met |
| routing, DRC, LVS | clean | final-9: DRC clean with fill; 1 met1 short (`net12094` with `u_warp.g_axis[1].final_sum[34]`) in routing and LVS, left by the pass limit. final-8: routing, DRC and LVS clean | final-9; final-8 | open (met on final-8) |
| setup, ss 1.60 V 100 C, 5% OCV, both modes | met | func +0.036 ns, shift +4.85 ns; final-8: func -0.043 ns (1 endpoint, `u_bank0_hi` read data to `u_sequencer.dwell_count[11]`) | final-9; final-8 | met on final-9 |
| hold, ss, tt and ff | met | +0.126 ns (ff), +0.261 ns (ss), both modes | final-9 | met |
| insertion delay at ss | at most 3.5 ns | clk_dac 3.519 ns (final-8: 3.471), clk_adc 2.484, clk_pat 1.473, clk_reg 2.274 ns | final-9; final-8 | open (met on final-8) |
| skew among unscheduled flops at ss | at most 0.6 ns | clk_dac 0.369, clk_adc 0.246, clk_pat 0.096, clk_reg 0.343 ns | final-9 | met |
| scheduled arrivals at ss | within 0.2 ns | `u_bank1_hi` and `u_bank1_lo` read ports 0.246 and 0.271 ns early; final-8: those two and `u_window_b` 0.207 to 0.228 ns early; every other scheduled pin within 0.19 ns | final-9; final-8 | open |
| R1 read-data hold window | positive | 0.283 ns or more at ss, 0.701 ns or more at ff | final-9 | met |
| clock slew at tt | at most 150 ps (sign-off) | 74 of 7,645 clock pins over, worst 417 ps; final-8: 79, worst 349 ps | final-9; final-8 | open |
| hold buffers | under 8% of cell area | 0.49% | final-9 | met |
| slew and capacitance | no misses | 657 pins over the slew limit at ss (worst `u_window_a.u_macro/clk0` 1.25 ns), 1 at tt; 4 SRAM read-data pins over capacitance; 3 scan ports without a buffer; final-8: 483 slew pins | final-9; final-8 | open |
| antenna | none | 206 nets after the repair on the global route (83 there); final-8, with no repair: 480 | final-9; final-8 | open |
| clock domain crossings | pass | pass | final-8, final-9 | met |
| idle over sustained standard-cell power | at most 15% | 12.0% at tt, 13.5% at ss; the clock tree is 80.0% of idle power at tt | final-9 | met |
| static IR drop per rail | at most 3% | 0.18% (3.28 mV) worst rail, macros at 5 mW each (estimate) | final-9 | met |
| die area | at most 3,080,000 um2 | 3,065,880 um2 (1,955.68 x 1,567.68 um) | final-9 | met |
| starting standard-cell utilization | 45% | 45.4% | final-2 (same floorplan) | met |
| surface cycles x lanes | at most 95,999 | 6,961 x 12 = 83,532 | bench | met |
| correction time at 12 lanes | at most 110 us | 89.8 us | bench | met |
| cells | about 37,000 planned | 51,214 synthesized (see the plan's Size section) | synthesis | over the plan |
| scan shift, four-state simulation | pass | SCAN SHIFT PASS, XSIM PASS | final-9 | met |
| port registers within 100 um of their pins | pass | every port register within 100 um (`scripts/check_floorplan.tcl` PASS) | final-9 | met |
| top-level load test on the hand-off views | pass | TOP LOAD FAIL at ff in both modes: `scan_out[0]` misses hold at the top by 0.020 ns (final-8: 0.019 ns); every other port passes at ss and ff, and the moved-pin case fails as it must | final-9; final-8 | open |

## Using it

The project needs the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the sky130A PDK in `$PDK_ROOT`.

The test command is `make ci`.
It runs the judgement cases of the repair rounds (`scripts/eco_judge_test.sh`), `signoff run signoff/dpr.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with the scan chains stitched, `signoff run --early` on that database and `scripts/check_floorplan.tcl`, and fails if any of them fails.
`.ci/run` calls it; a clean clone of commit ee66fe3 passed it (ci: PASS) in 22 min 37 s with an empty HOME (`env -i PATH=/usr/local/bin:/usr/bin:/bin taskset -c 0-14 .ci/run`), with nothing else running (later commits change documents only).
Run flows pinned to their cores from the start (for example `taskset -c 0-7 make signoff` at the pinned 8 threads): OpenROAD links libgomp, whose default thread count is the number of cores that a process may use, and a run pinned in the middle of global placement gave a database with another hash (`runs/release-3.rst`).

`make signoff` runs the flow from a clean checkout to GDS (`make final`; the global-route stage repairs the antenna faults with layer jumpers and one round of diodes, `flow/route_post.tcl`; the detailed-route stage ends with `flow/eco.tcl`, which keeps the detailed route as `5_2_route_drt.odb`, runs repair rounds on extracted parasitics only if `DPR_ECO_ROUNDS` in `flow/route.mk` asks for them, off by default, since extraction drops the router's patches, and then `DPR_ANTENNA_ROUNDS` antenna rounds, one by default), renames nets that share an instance's name (`make eco-names`; the detailed route stops after 50 passes and each repair's detailed route after 12, `flow/route.mk`), runs `signoff run signoff/dpr.toml`, the project's own checks (`make project-checks`: scan shift through every chain, the four-state Icarus simulation, the clock report at ss and ff, the hold-buffer area, the idle over sustained power ratio and the floorplan check) and `make handoff`.
`make handoff` writes the hand-off views into `build/handoff/` (GDS, LEF, netlist with and without power pins, SPEF and, per mode and corner, Liberty and a stand-alone SDC) and runs the top-level load test on them, including its failing case.
`make report` gathers the exit-criterion figures of a routed database.
`make eco-rounds` runs the repair rounds again from the detailed route that `flow/eco.tcl` keeps, each round in an OpenROAD session of its own (`flow/eco.sh`, `flow/eco_round.tcl`), and keeps a round only if setup, hold, the slew and capacitance misses and the antenna faults come out better; its runs on copies of release-3's and final-8's detailed routes stopped in the round's detailed route on `DRT-1010`, and the script then left the detailed route as the result, as it must (`runs/final-9.rst`).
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

- `make eco-rounds` cannot repair a routed database: every run of its timing round stopped in its detailed route on `DRT-1010` (non-orthogonal wires) at 60 or more nets along the core's edge that it had not touched, again on other nets after their wires were taken off, though the wires read as orthogonal (`runs/final-9.rst`). So no repair follows detailed routing, and the slew and capacitance misses (657 pins at ss on final-9) stay open.
- The antenna repair on the global route leaves faults that detailed routing makes again: 83 nets after the global route's repair came out as 206 after detailed routing on final-9. The diodes also load their nets (657 slew misses at ss against final-8's 483), and no design repair can follow them in the stage: `repair_design` stops with `EST-0104` on global-route parasitics, and after a repair on placement parasitics the detailed placement crashed in the global router's callback (`runs/antenna.rst`).
- clk_dac's insertion stands within about 0.05 ns of its limit either way by the route alone (3.471 ns on final-8, 3.519 ns on final-9), and the read ports of `u_bank1_hi` and `u_bank1_lo` (and on final-8 `u_window_b`) hang up to 0.071 ns beyond their offset's tolerance, since moving the windows moved where their clocks hang (`runs/clock-tree.rst`).
- 74 to 79 clock pins exceeded sign-off's 150 ps clock slew at tt on final-8 and final-9, on the builder's leaf nets under sparse register groups of clk_adc and clk_reg and under one clk_dac gate clone. This main's flow cuts the smaller clocks' branches down to 200 um and 2 registers, which left none at the tree step and 17 at a probe's global route (15 on clk_dac's `u_sequencer` clone r2, 0.156 ns); no routed database has it yet (`runs/clock-tree.rst`).
- On final-9, before commit a450e25 put a buffer at each chain end, `scan_in[7]`, `scan_out[0]` and `scan_out[6]` met a flop with no buffer between (sign-off's port-buffer item); no routed run has the buffers yet, and at ff the top-level load test missed hold by 0.019 ns at `scan_out[0]` on final-8's views.
- Cutting clk_adc's branches small took the mean arrival of its flops about 0.5 ns earlier, and `u_window_a`, about 1.4 mm from clk_adc's tree, then stood 0.501 ns late at final-13's tree step. The flow now lets it hang from the clock pin's own net (0.115 ns early in probe pH3), which puts a second buffer input on `clk_adc`'s pin; that has been seen at the tree step only.
- The tree changes add global-route demand: on final-12's placement (no placement margins) they left the global route with 63 overflow after 60 iterations (probe pH2), while final-13's placement routed with none (pB2, pH3). Which difference between the two placements decides was not found (`runs/final-12.rst`).
- The repair margins are on for the design repair after placement only: with them after global routing too, final-13's global route stopped with `GRT-0232` in the reroute after the antenna diodes (`flow/resize.tcl`).
- One antenna round after detailed routing (`DPR_ANTENNA_ROUNDS` 1, `flow/route.mk`) has not run on this flow; on release-3, with five times the faults, its detailed route ended at 1,108 violations. The stage keeps the route before it as `5_2_route_drt.odb`.
- A wide-spacing rule on the clock trunks could not be kept: three placings of it each left the global route with overflow on final-4's floorplan (plan, Clocking); it has not been tried on the current one.
- Global placement on this machine gave databases with different hashes for the same commit when the run's cores were pinned in the middle of the stage (release-2 against release-3), though every later figure matched; runs are pinned to their cores from the start.
- The sequencer gate-enable mutant is caught only by the power ratio, since the bench may not see inside the design (see `signoff/pending`).
- The SRAM Liberty views are typical only; every macro-based figure is an estimate.
