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
The closure work since then is merged into main (commit ad68f6e) and was routed twice; the figures below come from those two runs, both recorded in `runs/final-9.rst`:

- **final-9** (commit 583b11c, the flow of this main but for two later changes: the detailed-route stage kept its route before extraction by hand, as commit c72bc97 now makes it do, and its pass limit was 36, now 50), routed from final-8's clocked database at 7 threads: `SIGNOFF FAIL dpr (not signed off): 22 passed; failed: drc, slack, record; open: routing, antenna, lvs, clocks, electrical`. DRC and slack failed only on their pending rows: DRC is clean with fill in the GDS, and **every timing item passes in both modes at ss, tt and ff** (setup +0.036 ns, hold +0.126 ns). One met1 short is left in routing and LVS, where the pass limit stopped the detailed route at 1 violation.
- **final-8** (commit d079a7b, no antenna repair), `make final` from a clean clone at 8 threads, its detailed route at 0 violations: `SIGNOFF FAIL dpr (not signed off): 22 passed; failed: routing, drc, lvs, record; open: antenna, slack, clocks, electrical`, where routing, DRC and LVS failed only on their pending rows: **routing, DRC and LVS are clean**. Its setup misses by 0.043 ns on one endpoint.

The project checks on final-9: SCAN SHIFT PASS, XSIM PASS, HOLD BUFFERS PASS (0.49%), POWER RATIO PASS (12.0% tt, 13.5% ss), `scripts/check_floorplan.tcl` PASS, `scripts/clock_report.tcl` PASS at ff and FAIL at ss (clk_dac insertion 3.519 ns against 3.5, and two scheduled read ports 0.046 and 0.071 ns beyond their tolerance); `make handoff` FAIL only on the top-level load test's hold at `scan_out[0]` at ff (0.020 ns), with every view written and the fill counted in the GDS.
A clean `make signoff` of this main's flow, final-10 (commit a450e25, which adds a buffer between every scan chain end and its port; 8 threads on cores 0 to 7, started 20:19 UTC), was in its detailed route when this README was written, with no figure yet past its global route (setup -0.207 ns there, after 1,138 diodes on the `rst_dac_n` path to `u_bank1_lo`'s chip select; `runs/antenna.rst`).
Beside it, final-11 (branch `schedule`, commit b19b782: the read offsets of -0.5 ns that a probe to the global route supported, `runs/clock-tree.rst`) runs from final-10's placement on cores 8 to 14.
Neither has a result in this README.
`runs/signoff.csv` holds final-9's figures, written by `signoff run signoff/dpr.toml --record` on its database with the pending rows of this main, which gave `SIGNOFF OPEN dpr (not signed off): 24 passed; open: routing, antenna, lvs, clocks, electrical`.
The open items, each with its figure, are in `signoff/pending` and below.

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
`.ci/run` calls it; a clean clone of commit 57e3281 passed it (ci: PASS) in 17 min 0 s with an empty HOME, on 7 pinned cores beside final-10's detailed route (later commits change documents only).
Run flows pinned to their cores from the start (for example `taskset -c 0-7 make signoff` at the pinned 8 threads): OpenROAD links libgomp, whose default thread count is the number of cores that a process may use, and a run pinned in the middle of global placement gave a database with another hash (`runs/release-3.rst`).

`make signoff` runs the flow from a clean checkout to GDS (`make final`; the global-route stage repairs the antenna faults with layer jumpers and one round of diodes, `flow/route_post.tcl`; the detailed-route stage ends with `flow/eco.tcl`, which keeps the detailed route as `5_2_route_drt.odb` and runs repair rounds on extracted parasitics only if `DPR_ECO_ROUNDS` in `flow/route.mk` asks for them, off by default, since extraction drops the router's patches), renames nets that share an instance's name (`make eco-names`; the detailed route stops after 50 passes and each repair's detailed route after 12, `flow/route.mk`), runs `signoff run signoff/dpr.toml`, the project's own checks (`make project-checks`: scan shift through every chain, the four-state Icarus simulation, the clock report at ss and ff, the hold-buffer area, the idle over sustained power ratio and the floorplan check) and `make handoff`.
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
- 74 to 79 clock pins exceed sign-off's 150 ps clock slew at tt. They lie on the tree's long upper stages and on three sparse groups whose leaf nets span 500 to 800 um (`runs/clock-tree.rst`), and a fix that adds a stage costs insertion that clk_dac does not have to spare.
- `scan_in[7]`, `scan_out[0]` and `scan_out[6]` meet a flop with no buffer between (sign-off's port-buffer item), and at ff the top-level load test missed hold by 0.019 ns at `scan_out[0]` on final-8's views.
- A wide-spacing rule on the clock trunks could not be kept: three placings of it each left the global route with overflow on final-4's floorplan (plan, Clocking); it has not been tried on the current one.
- Global placement on this machine gave databases with different hashes for the same commit when the run's cores were pinned in the middle of the stage (release-2 against release-3), though every later figure matched; runs are pinned to their cores from the start.
- The sequencer gate-enable mutant is caught only by the power ratio, since the bench may not see inside the design (see `signoff/pending`).
- The SRAM Liberty views are typical only; every macro-based figure is an estimate.
