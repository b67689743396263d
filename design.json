{
  "top": "dpr",
  "files": [
    "rtl/dpr_sync.sv",
    "rtl/dpr_reset_sync.sv",
    "rtl/dpr_clock_gate.sv",
    "rtl/dpr_sram_512x32.sv",
    "rtl/dpr_sram_1024x8.sv",
    "rtl/dpr_sram_256x32.sv",
    "rtl/dpr_regs.sv",
    "rtl/dpr_refill.sv",
    "rtl/dpr_capture.sv",
    "rtl/dpr_sequencer.sv",
    "rtl/dpr_predictor.sv",
    "rtl/dpr_warp.sv",
    "rtl/dpr_correlator.sv",
    "rtl/dpr_fit.sv",
    "rtl/dpr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_dac", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_adc", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "clk_pat", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "clk_reg", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_dac_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_adc_n", "active": "low", "sync": false},
    {"port": "rst_pat_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dpr_tb",
    "files": ["tb/dpr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=underrun", "+test=warp", "+test=template", "+test=samples",
                 "+test=fits", "+test=reset_alone +seed=1", "+test=reset_min +seed=2", "+test=reset_min +seed=4",
                 "+test=reset_sweep +seed=3",
                 "+test=rules", "+test=counts"]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dpr_func.sdc"]},
  "goal": {"figure": "surface_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
