# Missouri-DPR

Missouri-DPR (`dpr`) is the drift-corrected dwell-point rasterizer of an electron-beam mask repair tool's beam controller.
It plays a repair site as a serpentine list of dwells, one per 80 MHz clk_dac cycle at most, through a 2x2 warp and a drift offset to the deflection DAC.
Every few milliseconds it rasters a 40x40 reference-mark window, correlates it against a 32x32 template over 9x9 lags, fits the subpixel peak and updates a position-and-rate drift predictor while the site goes on.
It is one flat sky130hd block with four asynchronous clocks, eight OpenRAM SRAM macros and about 50,000 synthesized cells, taken through OpenROAD-flow-scripts with the project's own floorplan, pin, power-grid, scan and placement hooks.

![Placed layout (run place-12)](runs/place_layout.png)

## Status

The trial netlist is placed: the full RTL at 12 lanes meets every clock period at placement at the slow corner, and hold at the fast corner.
Nothing has been through the clock tree, routing or a full sign-off run, so the block is **not signed off**.
The floorplan does not yet route: a global route of the placed design overflowed (see `runs/place-16.rst`), and local density is above the floorplan's 55% aim in most of the channels.
Open items with their figures stand in `signoff/pending`.

Figures below come from run place-12 on commit 84c0c29 (`runs/place-12.rst`), and the bench figures from the same commit, unless a row says otherwise.

| target | required | measured | state |
|---|---|---|---|
| clk_dac setup at placement, ss 1.60 V 100 C, 5% OCV, 3% uncertainty | within 5% of 12.5 ns | WNS +0.639 ns, TNS 0 | met (placed, ideal clocks) |
| clk_adc, clk_pat, clk_reg setup at placement | met | +8.002, +7.481, +8.845 ns | met (placed) |
| hold at ff 1.95 V -40 C at placement | met | worst +0.090 ns (clk_pat) | met (placed, no tree) |
| R1 read-data hold window at placement | positive | +0.89 ns | met with ideal clocks; to be measured on the tree |
| surface cycles x lanes | at most 95,999 | 6,961 x 12 = 83,532 | met (bench) |
| correction time at 12 lanes | at most 110 us | 88.8 us | met (bench) |
| idle over sustained standard-cell power | at most 15% | 5.8% tt, 7.6% ss | met, estimate on the placed netlist |
| starting standard-cell utilization | 45% | 45.2% | met |
| aspect ratio | 1.25:1 | 1.252:1 | met |
| cells as placed | about 37,000 | 50,330 synthesized | over the plan; 12 lanes is the nearest setting |
| global route on met1 to met4 | no overflow | 36,238 (place-16) | open |
| local density at placement | below 55% | 340 of 453 bins above | open |
| insertion delay, skew, schedule offsets | 3.5 ns, 0.6 ns, 0.2 ns | not built | open |
| hold buffers | under 8% of cell area | not built | open |
| static IR drop per rail | at most 3% | not run | open |
| DRC, LVS, antenna, sign-off in both modes | clean | not run | open |

## Using it

The project needs the installed `signoff` command (the project's sign-off; only its SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, KLayout and the sky130A PDK in `$PDK_ROOT`.

The test command is `make ci`.
It runs `signoff run signoff/dpr.toml --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on that database and `scripts/check_floorplan.tcl`, and fails if any of them fails.
`.ci/run` calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make timing STAGE=3_place`, `make density`, `make images` and `make check-floorplan`.
Results go to `build/`.
The power estimate is `scripts/power_activity.sh build/power` followed by `DPR_ODB=build/flow/results/sky130hd/dpr/base/3_place.odb DPR_ACTIVITY=build/power openroad -no_init -exit scripts/power_ratio.tcl`.
The reference model's self-test is `python3 model/test_model.py`, and `python3 model/gen_cases.py` regenerates `tests/cases/`.

## Where things are

| path | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the review table (`design_review.rst`) and the integration notes |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/dpr_tb.sv` | the self-checking testbench, ten runs |
| `model/` | the reference model, its self-test and the case generator |
| `tests/cases/` | generated test inputs and a bad flow settings file for the floorplan check |
| `constraints/` | SDC by mode (`dpr_func.sdc`, `dpr_shift.sdc`) and by clock and interface |
| `flow/` | ORFS settings and hooks, the SRAM run-time view generator |
| `scripts/` | the project's own checks: floorplan, R1 hold window, power ratio, power feed points |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table and a record of each deciding run |

## Known weaknesses

- The mutant run on commit 84c0c29 with the current bench passes its bars but leaves 7 survivors that no bench run catches: a bit of the fit's y error, the fit's JUDGE state match, the fit's FINISH condition for the result flags, bit 5 of the correlations counter in `COUNTS`, a bit of `next_lag_y` in the correlator, `SURFACE_CYCLES` bit 5 (always 0 at 12 lanes) and the sequencer's clock-gate enable, which only changes power.
- The bench runs only in Verilator; Icarus cannot build it (queues of structs), and the four-state Icarus simulation of the design after reset has not been written.
- Scan chains are not stitched; the 15,000 scan inputs are undriven, so scan-mode timing and crossings in shift mode are not yet judged.
- The SRAM Liberty views are typical only; the flow's copies close read paths against a 3.0 ns access and add a 1.0 ns rising-edge hold arc, and every macro-based figure is an estimate.
- The locked `cells = 74000` is twice the requirements' planned 37,000, so the size bar judged by the sign-off command is looser than the plan.
