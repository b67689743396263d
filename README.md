# Missouri-DPR

Missouri-DPR (`dpr`) is the drift-corrected dwell-point rasterizer of an electron-beam mask repair tool's beam controller.
It plays a repair site as a serpentine list of dwells, one per 80 MHz clk_dac cycle at most, through a 2x2 warp and a drift offset to the deflection DAC.
Every few milliseconds it rasters a 40x40 reference-mark window, correlates it against a 32x32 template over 9x9 lags, fits the subpixel peak and updates a position-and-rate drift predictor while the site goes on.
It is one flat sky130hd block with four asynchronous clocks, eight OpenRAM SRAM macros and about 50,000 synthesized cells, taken through OpenROAD-flow-scripts with the project's own floorplan, pin, power-grid, scan and placement hooks.

![Routed layout (run final-1)](runs/final_layout.png)

## Status

The RTL is frozen at commit dc8db38 (second review's cases settled, 12 bench runs, coverage 99.86% of lines and 98.36% of branches, mutant bars met).
The first full pass, run final-1, took it through the edge floorplan, eight stitched scan chains, the clock tree with the skew schedule, global and detailed routing, fill and GDS, and `signoff run` read the routed database in both modes.
It is a dirty first pass: global routing left an overflow of 11,766, detailed routing stopped after four passes with 29,574 violations, and the repairs after global routing were skipped, so routed setup and hold miss and antenna rules break.
The block is **not signed off**; every miss stands in `signoff/pending` with its figure.
Closing these is the next piece of work, by ECO on the routed database and a wider north channel.

Figures come from run final-1 (`runs/final-1.rst`, flow of commit c88eebc, routed database renamed by `flow/eco_names.tcl`), the bench figures from commit dc8db38.

| target | required | measured | state |
|---|---|---|---|
| setup, ss 1.60 V 100 C, 5% OCV, both modes | met | func WNS -4.15 ns (58 of 19,858 endpoints), shift -3.79 ns; +1.17 ns at tt | open (no repair after routing) |
| hold, ss, tt and ff | met | func -0.58 ns at ss, -0.28 ns at ff (52 and 30 endpoints) | open |
| insertion delay at ss | at most 3.5 ns | clk_dac 5.65, clk_adc 2.16, clk_pat 2.64, clk_reg 3.01 ns | open for clk_dac |
| skew among unscheduled flops at ss | at most 0.6 ns | clk_dac 1.46, others 0.24 to 0.43 ns | open for clk_dac |
| scheduled arrivals at ss | within 0.2 ns | errors up to 0.67 ns (13 of 16 pins outside) | open |
| R1 read-data hold window | positive | ff: +0.34 ns worst; ss: -0.40 ns worst (4 of 9 ports) | open at ss |
| hold buffers | under 8% of cell area | 0.84% (445 cells, 4,449 um2) | met |
| global route on met1 to met4 | no overflow | 11,766 (5,928 at placement) | open |
| detailed route | no violations | 29,574 after four passes | open |
| antenna | none | 619 nets | open (repair skipped) |
| starting standard-cell utilization | 45% | 45.4% | met |
| placed standard-cell utilization | at most 60% | 59.6% (routed, logic cells) | met |
| aspect ratio | 1.25:1 | 1.253:1 | met |
| surface cycles x lanes | at most 95,999 | 6,961 x 12 = 83,532 | met (bench) |
| correction time at 12 lanes | at most 110 us | 89.8 us | met (bench) |
| idle over sustained standard-cell power | at most 15% | 5.8% tt, 7.6% ss on the placed trial netlist (place-12) | not measured on the routed database |
| static IR drop per rail | at most 3% | 0.18% (3.3 mV), fed at the met5 strap ends | met (estimate: macros at 5 mW) |
| cells | about 37,000 | 51,214 synthesized, 57,618 placed with tree, hold and tie cells (12 lanes is the nearest setting) | over the plan |
| scan shift through every chain | pass | SCAN SHIFT PASS, 8 chains on the routed netlist | met |
| four-state simulation after reset (Icarus) | no unknown output | XSIM PASS | met |
| DRC, LVS | clean | DRC 12,184 markers (m1 spacing most), LVS 640 shorts and wires over the SRAMs, metal fill missing from the GDS | open |

## Using it

The project needs the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and the sky130A PDK in `$PDK_ROOT`.

The test command is `make ci`.
It runs `signoff run signoff/dpr.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with the scan chains stitched, `signoff run --early` on that database and `scripts/check_floorplan.tcl`, and fails if any of them fails.
`.ci/run` calls it; a clean clone of commit cc749f8 passed it in 13 min 16 s.

`make signoff` runs the flow from a clean checkout to GDS (`make final`), renames nets that share an instance's name (`make eco-names`), runs `signoff run signoff/dpr.toml` and then the project's own checks (`make project-checks`): the scan shift simulation through every chain, the four-state Icarus simulation, the clock report at ss and ff, the hold-buffer area, the idle over sustained power ratio and the floorplan check.
`make handoff` writes GDS, LEF, Liberty for each corner, netlist, SPEF and SDC into `build/handoff/`.
Other targets: `make synth`, `make place`, `make cts`, `make route`, `make timing STAGE=3_place`, `make density`, `make images` and `make check-floorplan`.
A stage is run again when the hash of its hook scripts or settings changes.
Results go to `build/`.
The reference model's self-test is `python3 model/test_model.py`, and `python3 model/gen_cases.py` regenerates `tests/cases/`.

## Where things are

| path | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table (`design_review.rst`) and the integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/dpr_tb.sv` | the self-checking testbench, twelve runs |
| `model/` | the reference model, its self-test and the case generator |
| `tests/cases/` | generated test inputs and a bad flow settings file for the floorplan check |
| `constraints/` | SDC by mode (`dpr_func.sdc`, `dpr_shift.sdc`) and by clock and interface |
| `flow/` | ORFS settings and hooks: floorplan, macros, pins, power grid, scan chains, clock tree and schedule, routing, the name ECO |
| `scripts/` | the project's own checks: floorplan, clock report, hold buffers, scan shift, four-state simulation, power ratio |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table and a record of each deciding run |

## Known weaknesses

- The routed database of final-1 is a first pass: routing stopped after four passes and no repair ran after global routing, so routed timing, DRC and antenna figures are far from closure.
- The clk_dac tree is too deep: 5.65 ns of insertion at ss against 3.5 ns, and 1.46 ns of skew, so the schedule's offsets and the read-data hold window miss at ss although they hold at ff.
- `scripts/power_ratio.tcl` models clocks before the tree and refuses a database that holds one, so idle over sustained power was not measured on the routed database.
- The 5 mutant survivors cannot be told apart at the ports (see `signoff/pending`).
- The SRAM Liberty views are typical only; every macro-based figure is an estimate.
- The locked `cells = 74000` is twice the requirements' planned 37,000, so the size bar judged by the sign-off command is looser than the plan.
