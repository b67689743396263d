include = ["signoff/dpr.limits.toml", "signoff/dpr.power.toml"]
design = "design.json"
# A flat block of 55,000 cells and eight macros: allow three times the tools' usual time
patience = 3

[vars]
results = "build/flow/results/sky130hd/dpr/base"
views = "build/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dpr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpr_shift.sdc"]

# SRAM macros, from the flow's run-time copies of their LEF and typical Liberty
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$views/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "$views/signoff/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$views/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { typical = "$views/signoff/sky130_sram_1kbyte_1rw1r_8x1024_8.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$views/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "$views/signoff/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }

[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1"]
reason = "The SRAM Liberty limits address slew to 0.04 ns, which no sky130hd cell meets; the SDC's 0.75 ns limit holds them instead"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_dac_n", "rst_adc_n", "rst_pat_n", "rst_reg_n"]
modes = ["func"]
reason = "Asynchronous resets. Each clears its own domain at once and is released through that domain's two-stage dpr_reset_sync; another domain samples it only through a dpr_sync and a register, so it clears the far side of a crossing on that side's clock edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.arm_toggle", "u_capture.end_toggle", "u_capture.done_toggle",
        "u_refill.fill_toggle", "u_refill.drain_toggle",
        "u_regs.player_toggle", "u_regs.player_ack",
        "u_regs.template_request", "u_regs.template_grant", "u_regs.template_answer"]
stages = 3
reason = "Handshake toggles, each through a three-stage dpr_sync in the receiving domain, one stage more than the foreign reset's path, so that a reset of the sending side always clears the receiving side first"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl"]
reason = "The run and reference-enable levels, each through a two-flop dpr_sync into clk_dac"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.paused_level"]
to = ["u_regs.u_paused_sync.sync_meta"]
reason = "The pause level for the interrupt, through a dpr_sync into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_capture.count", "u_regs.held_addr", "u_regs.held_we", "u_regs.held_wdata", "u_regs.player_rdata",
        "u_regs.shadow_*", "u_regs.pred_pos_*", "u_regs.pred_rate_*"]
reason = "Buses held stable from before the toggle that hands them over until it is acknowledged, and taken only once that toggle has passed a dpr_sync"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps in scan flops after the floorplan and stitches them into eight chains after placement"

# Power, fed at the block edge by the points of signoff/dpr.power.toml
[power]
workload = "test=workload"

# Coverage
[[coverage.exclude]]
module = "dpr_fit"
text = ["default: begin"]
reason = "The fit state register is loaded only with enumerated codes, so no input reaches the default arm of its case"

[[coverage.exclude]]
module = "dpr_regs"
text = ["default: begin"]
reason = "The register port state register is loaded only with enumerated codes, so no input reaches the default arm of its case"

[[coverage.exclude]]
module = "dpr_sequencer"
text = ["default: begin"]
reason = "The player state register is loaded only with enumerated codes, so no input reaches the default arm of its case"
