# Clock-domain crossings

set crossing_bound 12.5
# Sort the dpr_sync first stages into the handshake toggles' stages, the
# stages that sample a foreign reset port and the level crossings. The register
# file's shadow reset delay samples the clk_reg reset from its own clock and is
# timed as usual.
set first_stages {}
set toggle_stages {}
set reset_stages {}
foreach pin [get_pins *.sync_meta*/D] {
  set stage_name [get_full_name $pin]
  if { [string match *u_shadow_reset_sync* $stage_name] } {
    continue
  }
  lappend first_stages $pin
  if { [regexp {u_(arm|end|done|drain|fill|player_done|player_request|template_grant|template_answer|template_request)_sync} $stage_name] } {
    lappend toggle_stages $pin
  } elseif { [regexp {u_(dac|adc|pat|reg)_reset_(dac|adc|pat|reg)_sync} $stage_name] } {
    lappend reset_stages $pin
  }
}
if { [llength $toggle_stages] != 12 || [llength $reset_stages] != 6 } {
  error "crossings: [llength $toggle_stages] toggle and [llength $reset_stages] reset first stages found, 12 and 6 expected"
}

# Bound every path into a dpr_sync first stage to one clk_dac period and drop
# its hold check. Each carries a toggle or level from another clock, so its
# capture edge is never fixed, and the bound keeps the wire well inside the
# shortest period.
set_max_delay $crossing_bound -ignore_clock_latency -to $first_stages
set hold_free $first_stages
if { [info exists dpr_reset_order] && $dpr_reset_order } {
  set hold_free {}
  foreach pin $first_stages {
    if { [lsearch -exact $toggle_stages $pin] < 0 } {
      lappend hold_free $pin
    }
  }
}
set_false_path -hold -to $hold_free

# Keep each reset port ahead of the toggles that it clears
# A reset port clears its own side's toggles through its reset synchronizer,
# the reset tree and each toggle's clear. The far side must sample the port no
# later than the cleared toggle, or the toggle reads there as a handshake event
# before the synchronized reset arrives. The port's path to the foreign reset
# stages is bounded to 1.5 ns and every toggle's path to its first stage is held
# to 2.0 ns or more at each corner. The 0.5 ns between them covers the toggle's
# clock-to-output, which the minimum path counts in place of its clear. The
# flow times the reset ports from their clock's mean arrival to repair their
# release, which a bound from the pin cannot include, so there the stages are
# only pulled beside the pin and the bound is left to sign-off.
if { [info exists dpr_reset_order] && $dpr_reset_order } {
  if { ![info exists dpr_scan_free] || !$dpr_scan_free } {
    set_max_delay 1.5 -ignore_clock_latency -from [get_ports {rst_dac_n rst_adc_n rst_pat_n rst_reg_n}] -to $reset_stages
  }
  set_min_delay 2.0 -ignore_clock_latency -to $toggle_stages
}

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
