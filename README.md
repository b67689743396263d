# Missouri-DPR

Missouri-DPR (`dpr`) is the drift-corrected dwell-point rasterizer of an electron-beam mask repair tool's beam controller.
It plays a repair site as a serpentine list of dwells, one per 80 MHz clk_dac cycle at most, through a 2x2 warp and a drift offset to the deflection DAC.
Every few milliseconds it rasters a 40x40 reference-mark window, correlates it against a 32x32 template over 9x9 lags, fits the subpixel peak and updates a position-and-rate drift predictor while the site goes on.
It is one flat sky130hd block with four asynchronous clocks, eight OpenRAM SRAM macros and 51,214 synthesized cells, taken through OpenROAD-flow-scripts with the project's own floorplan, pin, power-grid, scan and placement hooks.

![Layout of the release run, release-3 (cells and macros; made by `make images` from its 6_final.odb and scaled to 800 px)](runs/release3_layout.png)

## Status

The RTL is frozen at commit dc8db38 (12 bench runs, coverage 99.86% of lines and 98.36% of branches, mutant bars met with 3 survivors, listed in `signoff/pending`).

The block is **not signed off**: `signoff run` gives SIGNOFF FAIL on the release run's database.
The release run is release-3: `make signoff` on a clean clone of commit 42f7dd0, at the pinned 8 threads on eight pinned cores, started 2026-12-25 10:23:25 UTC, the first run of the current flow that wrote a routed database (`runs/release-3.rst`).
Its verdict: `SIGNOFF FAIL dpr (not signed off): 21 passed; failed: crossings, record; open: routing, antenna, drc, lvs, slack, clocks, electrical` (record failed because `runs/signoff.csv` still held final-1's figures; it now holds this database's, written by `signoff run --record`).
The project checks on it: SCAN SHIFT PASS, XSIM PASS, `scripts/clock_report.tcl` FAIL at ss (clk_dac insertion 3.914 ns) and PASS at ff, HOLD BUFFERS PASS (0.59%), POWER RATIO PASS (10.9% tt, 12.5% ss), `scripts/check_floorplan.tcl` PASS; `make handoff` PASS, with the top-level load test passing on its views and its moved-pin case failing as it must; `make report` in `runs/release-3-report.txt`.
Its detailed route stood at 9 violations when the pass limit stopped it, but the stage's antenna round then inserted 1,230 diodes and left 1,108 violations after a second detailed route, so routing, DRC and LVS are far from clean on the release database.
The same detailed route taken to sign-off without the antenna round (release-3-drt, a probe, not the release) **meets every timing item in both modes at ss, tt and ff** (setup +0.061 ns, hold +0.125 ns) and leaves 8 routing faults in one spot, 473 marginal antenna nets, slew misses and clock slew at tt; the table gives both.
The open items, each with its figure, are in `signoff/pending` and below.

Four changes wait on the branch `closure` for the next run, none of them yet in a routed database: the clock tree's side cut of wrapped register groups (clk_dac insertion at the tree step 3.499 ns on release-3's placement, 3.556 ns on final-7's), scan chains that end on no synchronizer stage (the crossing failure above), no antenna round in the detailed-route stage, and the windows' top edges set just above a line of the global router's GCell grid, the cause of final-6's and final-7's stops in the global route (`runs/final-6.rst`).
final-8, the branch's first run with all four (commit d079a7b, started 16:02 UTC), passed its global route with no overflow after 17 iterations and setup +0.01 ns, where final-6 and final-7 had stopped; at its tree step clk_dac read 3.503 ns of insertion and three scheduled read ports stood 0.219 to 0.241 ns early (tolerance 0.2 ns). Its detailed route was stopped at 16:42 UTC after 2 passes (35,733 violations), since it could not end within the session, so its global-route database is where the next run starts.
The history of the closure runs is in `runs/`.

Figures from release-3 unless the run column says otherwise; release-3-drt is release-3's own detailed route before the antenna round, taken to sign-off as a probe.

| target | required | measured | run | state |
|---|---|---|---|---|
| global route on met1 to met4 | no overflow | 0 (17 iterations) | release-3 | met |
| routing, DRC, LVS | clean | routing: 720 met1 and met2 shorts, 312 spacing faults; DRC: 224 markers (m1.2 164, m2.2 44); LVS: 36 shorts, VDD with VSS among them. release-3-drt: 8 routing faults, 1 DRC marker, 4 LVS shorts, all in the gap above window B | release-3; release-3-drt | open |
| setup, ss 1.60 V 100 C, 5% OCV, both modes | met | func -0.082 ns (7 endpoints, `u_bank0_hi` read data to `u_sequencer.dwell_count`), shift +4.88 ns; release-3-drt: func +0.061 ns | release-3; release-3-drt | open (met on release-3-drt) |
| hold, ss, tt and ff | met | +0.125 ns (ff), +0.222 ns (ss), both modes | release-3 | met |
| insertion delay at ss | at most 3.5 ns | routed: clk_dac 3.914, clk_adc 2.155, clk_pat 1.728, clk_reg 2.405 ns; tree step 3.593 ns; side cut at the tree step 3.499 ns | release-3; final-6 | open for clk_dac |
| skew among unscheduled flops at ss | at most 0.6 ns | routed: clk_dac 0.497, clk_adc 0.570, clk_pat 0.189, clk_reg 0.343 ns | release-3 | met |
| scheduled arrivals at ss | within 0.2 ns | routed: every scheduled pin within 0.183 ns (`u_window_a` read port) | release-3 | met |
| R1 read-data hold window | positive | routed: 0.302 ns or more at ss, 0.729 ns or more at ff | release-3 | met |
| clock slew at tt | at most 150 ps (sign-off) | 90 of 7,645 clock pins over, worst 492 ps | release-3 | open |
| hold buffers | under 8% of cell area | 0.59% (314 cells, 3,143 um2 of 530,282 um2) | release-3 | met |
| slew and capacitance | no misses | 632 pins over the slew limit at ss (worst 1.44 ns), 13 at tt; 6 SRAM read-data pins over capacitance; 3 scan ports without a buffer | release-3 | open |
| antenna | none | 67 nets (worst ratio 628.7 against 400); release-3-drt: 473 nets, many just over 400 | release-3; release-3-drt | open |
| clock domain crossings | pass | scan chain 7 ends on a synchronizer's second stage (fixed on the branch `closure`) | release-3 | open |
| idle over sustained standard-cell power | at most 15% | 10.9% at tt, 12.5% at ss; the clock tree is 78.6% of idle power at tt | release-3 | met |
| static IR drop per rail | at most 3% | 0.18% (3.28 mV) worst rail, macros at 5 mW each (estimate) | release-3 | met |
| die area | at most 3,080,000 um2 | 3,065,880 um2 (1,955.68 x 1,567.68 um) | release-3 | met |
| starting standard-cell utilization | 45% | 45.4% | final-2 (same floorplan) | met |
| surface cycles x lanes | at most 95,999 | 6,961 x 12 = 83,532 | bench | met |
| correction time at 12 lanes | at most 110 us | 89.8 us | bench | met |
| cells | about 37,000 planned | 51,214 synthesized (see the plan's Size section) | synthesis | over the plan |
| scan shift, four-state simulation | pass | SCAN SHIFT PASS, XSIM PASS | release-3 | met |
| port registers within 100 um of their pins | pass | every port register within 100 um (`scripts/check_floorplan.tcl` PASS) | release-3 | met |
| top-level load test on the hand-off views | pass | TOP LOAD PASS in both modes at ss, tt and ff with no boundary violation; the moved-pin case still fails as it must (release-3-drt's views had missed hold at ff by up to 0.055 ns) | release-3 | met |

## Using it

The project needs the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the sky130A PDK in `$PDK_ROOT`.

The test command is `make ci`.
It runs the judgement cases of the repair rounds (`scripts/eco_judge_test.sh`), `signoff run signoff/dpr.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with the scan chains stitched, `signoff run --early` on that database and `scripts/check_floorplan.tcl`, and fails if any of them fails.
`.ci/run` calls it; a clean clone of commit 9087090 passed it (ci: PASS) in 15 min 26 s with an empty HOME, on 7 pinned cores beside final-8's detailed route (later commits change documents only).
Run flows pinned to their cores from the start (for example `taskset -c 0-7 make signoff` at the pinned 8 threads): OpenROAD links libgomp, whose default thread count is the number of cores that a process may use, and a run pinned in the middle of global placement gave a database with another hash (`runs/release-3.rst`).

`make signoff` runs the flow from a clean checkout to GDS (`make final`; the detailed-route stage ends with `flow/eco.tcl`, which keeps the detailed route as `5_2_route_drt.odb`, times it on extracted parasitics and repairs the antenna faults with every other cell locked; its repair rounds on extracted parasitics are off by default, `DPR_ECO_ROUNDS` in `flow/route.mk`), renames nets that share an instance's name (`make eco-names`; the detailed route stops after 36 passes and each repair's detailed route after 12, `flow/route.mk`), runs `signoff run signoff/dpr.toml`, the project's own checks (`make project-checks`: scan shift through every chain, the four-state Icarus simulation, the clock report at ss and ff, the hold-buffer area, the idle over sustained power ratio and the floorplan check) and `make handoff`.
`make handoff` writes the hand-off views into `build/handoff/` (GDS, LEF, netlist with and without power pins, SPEF and, per mode and corner, Liberty and a stand-alone SDC) and runs the top-level load test on them, including its failing case.
`make report` gathers the exit-criterion figures of a routed database.
`make eco-rounds` runs the repair rounds again from the detailed route that `flow/eco.tcl` keeps, each round in an OpenROAD session of its own (`flow/eco.sh`, `flow/eco_round.tcl`), and keeps a round only if setup, hold, the slew and capacitance misses and the antenna faults come out better; its first run on a routed database (a copy of release-3's detailed route) stopped in the round's detailed route on `DRT-1010`, and the script then left the detailed route as the result, as it must (`runs/release-3.rst`).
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

- The stage's antenna round repairs after detailed routing, and on release-3 its 1,230 diodes forced a second detailed route that ended at 1,108 violations, with supply shorts, a setup miss and more slew misses than the route it replaced (`runs/release-3.rst`); the antenna faults need diodes before detailed routing, or far fewer of them.
- `make eco-rounds` stopped in its first run on a routed database: the timing round's detailed route met `DRT-1010` (non-orthogonal wires) 63 times on 62 nets at macro and port pins that it had not touched, which the same router did not meet in the session that wrote them; the round also took the wires off clk_dac's trunk.
- The global route has no spare track at window B's top edge and in the gap above it: release-3's 9 remaining detailed-route violations lie there, and final-6's incremental route after its hold repair left two GCells one track over there (`runs/final-6.rst`).
- clk_dac misses its insertion limit routed (3.914 ns); the side cut that meets it at the tree step (3.499 ns) leaves nothing for the 0.28 to 0.32 ns that routing added, so the tree needs about 0.4 ns more (review case C1).
- 90 clock pins exceed sign-off's 150 ps clock slew at tt (worst 492 ps at `u_capture.win_a_addr[9]`); the paths behind them have not been read yet.
- At ff the block's outputs missed hold at the top-level load test's registers by up to 0.055 ns on release-3-drt's views, and passed on release-3's: the outputs' hold margin at the top is a few tens of picoseconds either way.
- A wide-spacing rule on the clock trunks could not be kept: three placings of it each left the global route with overflow (plan, Clocking).
- Global placement on this machine gave databases with different hashes for the same commit when the run's cores were pinned in the middle of the stage (release-2 against release-3), though every later figure matched; runs are pinned to their cores from the start.
- The sequencer gate-enable mutant is caught only by the power ratio, since the bench may not see inside the design (see `signoff/pending`).
- The SRAM Liberty views are typical only; every macro-based figure is an estimate.
