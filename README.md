# Missouri-DPR

Missouri-DPR (`dpr`) is the drift-corrected dwell-point rasterizer of an electron-beam mask repair tool's beam controller.
It plays a repair site as a serpentine list of dwells, one per 80 MHz clk_dac cycle at most, through a 2x2 warp and a drift offset to the deflection DAC.
Every few milliseconds it rasters a 40x40 reference-mark window, correlates it against a 32x32 template over 9x9 lags, fits the subpixel peak and updates a position-and-rate drift predictor while the site goes on.
It is one flat sky130hd block with four asynchronous clocks, eight OpenRAM SRAM macros and 51,214 synthesized cells, taken through OpenROAD-flow-scripts with the project's own floorplan, pin, power-grid, scan and placement hooks.

![Routed layout (run final-1, the last run routed to GDS)](runs/final_layout.png)

## Status

The RTL is frozen at commit dc8db38 (12 bench runs, coverage 99.86% of lines and 98.36% of branches, mutant bars met with 3 survivors, listed in `signoff/pending`).
The block is **not signed off**: no database of the current flow has yet been routed to its end, so every routed, sign-off and project-script figure below is still final-1's, and every miss stands in `signoff/pending` with its figure.

The release run, release-1 (`make signoff` on a clean clone of commit a5cead2, 8 threads, started 2026-12-25 03:39:56 UTC), is the current flow with the north port band: a soft blockage keeps all but a 12 um band of the north channel free of logic, since the open channel had filled with configuration registers, the reference counter and correlator flops whose nets crossed the north row on detours of up to 7.3 times their span (`runs/routability.rst`).
Its global route has **no overflow after 17 iterations** (final-5: 34), 7% less wire, setup -0.025 ns and 9 slew and 3 capacitance misses (final-5: 85 and 8).
Its detailed route stood at 77 violations from pass 28 to 31, 73 of them in one 40 um window of small cells at 72% utilization and 0.89 pins per um2, and at 27 from pass 43 to 50, where it was stopped (09:15 UTC) before the antenna round, `signoff run` and the project checks (`runs/release-1.rst`). So release 1.0 is not made: there is no routed database of the current flow yet.
release-1 also showed two faults that its commit carries: clk_dac's tree step is 0.27 ns later than final-4's (3.79 ns of insertion), because all of clk_dac's free registers fell under one branch and the balancing pads every branch to the latest one, and one port register stands 148 um from its pin beside window A (fixed for later runs in ff277a7).
`make eco-rounds` now reruns the repairs on the detailed route in sessions of their own, keeping a round only if it improves the extracted figures (`flow/eco.sh`); it has not yet run on a routed database.

Run final-3 (flow of commit b04b67e, the ring floorplan with the fixed power grid and the builder's clock tree) was the first detailed route of the current flow.
Its global route had no overflow, and detailed routing without an iteration cap reached **0 violations in 44 passes** (53,518 at pass 0), so the channels hold in detailed routing (`runs/final-3.rst`).
The flow's first antenna round then inserted 1,445 diodes on 541 nets, and the second detailed route that this forced (32,487 violations at its pass 0, 424 at pass 17) was stopped unfinished, so final-3 gives no sign-off figures.

The clock trees are now built by design (`flow/clock_tree.tcl`, `flow/clock_balance.tcl`; plan, Clocking): a `clkbuf_16` at each clock pin drives the trunk to one level of taps, the units' root clock gates are cloned by region, and the tree builder builds only the local trees below them.
At the tree step this took clk_dac from 4.73 ns of insertion and 0.95 ns of skew (final-2) to **3.51 ns and 0.37 ns** (final-4), brought clk_reg's skew within its limit and put every scheduled macro clock within 0.2 ns of its offset (`runs/clock-tree.rst`).
A review of the new clocking architecture found six cases (`doc/design_review.rst`, C1 to C6).
Run final-4 (commit 05e0d31) took the designed trees through global routing with **no overflow** after 34 iterations.
Run final-5 (flow of commit 96f2cab) routed final-4's global route in detail: **0 violations in 32 passes** (52,943 at pass 0, 2 h 20 min at 8 threads).
With extracted parasitics its first repair round (`flow/eco.tcl`) read setup -0.647 ns, hold +0.086 ns and 562 slew and capacitance misses; it resized 151 cells, inserted 27 buffers and rerouted 489 nets, after which the second round read setup -4.456 ns: the reroute had made a path 3.8 ns worse, which is not yet read.
Antenna repair on the global route was tried four ways and each either stalled, failed or detoured nets badly, so `flow/eco.tcl` now repairs antennas after detailed routing with every other cell locked (`runs/final-5.rst`).
final-5 was stopped in its second repair round's detailed route (69 violations), before the antenna repair, fill, GDS, `signoff run` and the project scripts, and wrote no routed database, so the routed sign-off figures below are still final-1's.

| target | required | measured | run | state |
|---|---|---|---|---|
| global route on met1 to met4 | no overflow | 0 (17 iterations) | release-1; final-3, final-4 | met |
| detailed route | no violations | 27 after 50 passes, unfinished; final-5 (without the band): 0 after 32 passes, before the repair rounds and antenna diodes | release-1; final-5 | open |
| setup, ss 1.60 V 100 C, 5% OCV, both modes | met | func -0.647 ns on the routed, extracted database before its repair rounds (flow's own timing); sign-off figures: func -4.15 ns, shift -3.79 ns | final-5; final-1 | open |
| hold, ss, tt and ff | met | met at global route with a 0.15 ns margin; routed: -0.58 ns at ss, -0.28 ns at ff | final-4; final-1 | open |
| insertion delay at ss | at most 3.5 ns | clk_dac 3.79, clk_adc 1.84, clk_pat 1.83, clk_reg 2.28 ns (tree step; final-4: clk_dac 3.51) | release-1; final-4 | open for clk_dac |
| skew among unscheduled flops at ss | at most 0.6 ns | clk_dac 0.38, clk_adc 0.34, clk_pat 0.24, clk_reg 0.19 ns (tree step) | release-1 | met at the tree step |
| scheduled arrivals at ss | within 0.2 ns | within 0.2 ns at the tree step (worst -0.130 ns); errors up to 0.70 ns routed on final-1 | release-1; final-1 | met at the tree step |
| R1 read-data hold window | positive | 0.269 ns or more at ss (tree step), 0.724 ns or more at ff (global route) | release-1 | met before routing |
| hold buffers | under 8% of cell area | 0.84% | final-1 | met on final-1 |
| antenna | none | 541 nets on the detailed route before repair (final-3); 521 nets on final-4's global route | final-3; final-4 | open |
| DRC, LVS | clean | 12,184 DRC markers, 640 LVS shorts | final-1 | open |
| idle over sustained standard-cell power | at most 15% | 13.3% tt, 14.8% ss, routed with the builder's tree; designed trees, wires from placement: 10.9% tt, 12.5% ss | final-1; final-4 | met on final-1, not yet routed with the designed trees |
| static IR drop per rail | at most 3% | 0.18% VDD, 0.17% VSS (macros at 5 mW, estimate) | final-1 | met on final-1 |
| die area | at most 3,080,000 um2 | 3,065,951 um2 (1,955.7 x 1,567.7 um) | final-2 | met |
| starting standard-cell utilization | 45% | 45.4% | final-2 | met |
| surface cycles x lanes | at most 95,999 | 6,961 x 12 = 83,532 | bench | met |
| correction time at 12 lanes | at most 110 us | 89.8 us | bench | met |
| cells | about 37,000 planned | 51,214 synthesized (see the plan's Size section) | synthesis | over the plan |
| scan shift, four-state simulation | pass | SCAN SHIFT PASS, XSIM PASS | final-1 | met on final-1 |

## Using it

The project needs the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the sky130A PDK in `$PDK_ROOT`.

The test command is `make ci`.
It runs the judgement cases of the repair rounds (`scripts/eco_judge_test.sh`), `signoff run signoff/dpr.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with the scan chains stitched, `signoff run --early` on that database and `scripts/check_floorplan.tcl`, and fails if any of them fails.
`.ci/run` calls it; a clean clone of commit ff277a7 passed it (ci: PASS) in 15 min 22 s with an empty HOME, on 7 cores beside a detailed route (later commits change documents and records only).

`make signoff` runs the flow from a clean checkout to GDS (`make final`; the detailed-route stage ends with `flow/eco.tcl`, which keeps the detailed route as `5_2_route_drt.odb`, times it on extracted parasitics and repairs the antenna faults with every other cell locked; its repair rounds on extracted parasitics are off by default, `DPR_ECO_ROUNDS` in `flow/route.mk`), renames nets that share an instance's name (`make eco-names`), runs `signoff run signoff/dpr.toml`, the project's own checks (`make project-checks`: scan shift through every chain, the four-state Icarus simulation, the clock report at ss and ff, the hold-buffer area, the idle over sustained power ratio and the floorplan check) and `make handoff`.
`make handoff` writes the hand-off views into `build/handoff/` (GDS, LEF, netlist with and without power pins, SPEF and, per mode and corner, Liberty and a stand-alone SDC) and runs the top-level load test on them, including its failing case.
`make report` gathers the exit-criterion figures of a routed database.
`make eco-rounds` runs the repair rounds again from the detailed route that `flow/eco.tcl` keeps, each round in an OpenROAD session of its own (`flow/eco.sh`, `flow/eco_round.tcl`), and keeps a round only if setup, hold, the slew and capacitance misses and the antenna faults come out better; it has not yet run on a routed database.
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

- release-1's placement has `pat_tdata[0]`'s register 148 um from its pin (at most 100 um), beside window A; commit ff277a7 keeps the west pins off that side, and no routed run has it yet.
- release-1's detailed route stalled at 77 violations in one 40 um window of small cells (72% utilization, 0.89 pins per um2) at the top of the central region; denser windows elsewhere routed clean, so the cause is not yet known.
- `make eco-rounds` has not run on a routed database; its judgement is tested on 14 cases only.
- No database of the current flow has been routed to its end: final-3's and final-5's detailed routes reached 0 violations, but final-3's antenna diodes forced a second detailed route that was not finished, and final-5 was stopped in its second repair round.
- The routes have no spare track for antenna repair on the global route: 521 nets break the rule there, and each repair attempt stalled, failed or detoured nets (`runs/final-5.rst`).
- clk_dac misses its insertion limit at the tree step: by 0.014 ns on final-4's placement and by 0.29 ns on release-1's, where the balancing delay cells put the free branch's flops last (`runs/release-1.rst`), with no allowance yet for routed parasitics (review case C1).
- A wide-spacing rule on the clock trunks could not be kept: three placings of it each left the global route with overflow (plan, Clocking).
- The gap before the template and the west end of the north channel are the floorplan's tightest passages; the global route of the designed trees passes them with no track to spare.
- The sequencer gate-enable mutant is caught only by the power ratio, since the bench may not see inside the design (see `signoff/pending`).
- The SRAM Liberty views are typical only; every macro-based figure is an estimate.
