# Functional mode

set dpr_constraints [file dirname [file normalize [info script]]]

# Clocks at their functional periods
array set dpr_period {clk_dac 12.5 clk_adc 20.0 clk_pat 16.0 clk_reg 50.0}
foreach clock [array names dpr_period] {
  set dpr_setup_uncertainty($clock) [expr {0.03 * $dpr_period($clock)}]
}
source [file join $dpr_constraints clocks.sdc]
source [file join $dpr_constraints environment.sdc]

# Hold both scan controls at 0, as the beam controller ties them in functional
# operation. Scan shift is timed in its own mode. The flow leaves them free
# (dpr_scan_free), so that repair also fixes hold on the shift paths.
if { ![info exists dpr_scan_free] || !$dpr_scan_free } {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# Edge budgets
array set dpr_budget {east 5.6 south 10.0 west 6.4 north 17.5}
source [file join $dpr_constraints ports.sdc]

# Scan ends at a fifth of their clock's period
foreach clock [array names dpr_period] {
  set dpr_scan_budget($clock) [expr {0.2 * $dpr_period($clock)}]
}
source [file join $dpr_constraints scan.sdc]

source [file join $dpr_constraints resets.sdc]
set dpr_reset_order 1
source [file join $dpr_constraints crossings.sdc]

# Time the release of each reset port as the shift mode does, in the flow only.
# With the synchronizers bypassed by a free scan_mode the port reaches the
# flops of its domain directly, and their removal checks must be repaired here,
# since the functional mode leaves the ports untimed against the clocks.
if { [info exists dpr_scan_free] && $dpr_scan_free } {
  foreach {reset clock others} {
    rst_dac_n clk_dac {clk_adc clk_pat clk_reg}
    rst_adc_n clk_adc clk_dac
    rst_pat_n clk_pat clk_dac
    rst_reg_n clk_reg clk_dac
  } {
    set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $reset]
    set_false_path -hold -from [get_ports $reset] -to [get_clocks $others]
  }
}
