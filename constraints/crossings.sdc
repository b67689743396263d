# Clock-domain crossings

set crossing_bound 12.5
# Take every dpr_sync first stage but the register file's shadow reset delay,
# which samples the clk_reg reset from its own clock and is timed as usual
set first_stages {}
foreach pin [get_pins *.sync_meta*/D] {
  if { ![string match *u_shadow_reset_sync* [get_full_name $pin]] } {
    lappend first_stages $pin
  }
}

# Bound every path into a dpr_sync first stage to one clk_dac period and drop
# its hold check. Each carries a toggle or level from another clock, so its
# capture edge is never fixed, and the bound keeps the wire well inside the
# shortest period.
set_max_delay $crossing_bound -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# Bound the held buses toward the other clock in the same way. Each is held
# stable from before the toggle that hands it over until that toggle is
# acknowledged, and is read only once the toggle has passed a dpr_sync, so one
# clk_dac period keeps it well ahead of its qualifier.
foreach {registers capture} {
  {u_capture.count*} clk_dac
  {u_regs.held_* u_regs.shadow_* u_regs.pred_pos_* u_regs.pred_rate_*} clk_dac
  {u_regs.player_rdata*} clk_reg
} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells $registers] -to [get_clocks $capture]
  set_false_path -hold -from [get_cells $registers] -to [get_clocks $capture]
}
