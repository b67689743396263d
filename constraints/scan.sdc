# Scan chain ends

# Time each chain's ends on the clock of its flops. Chains 0 to 4 hold clk_dac
# flops, and chains 5, 6 and 7 those of clk_adc, clk_pat and clk_reg.
foreach chain {0 1 2 3 4 5 6 7} clock {clk_dac clk_dac clk_dac clk_dac clk_dac clk_adc clk_pat clk_reg} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $dpr_scan_budget($clock) [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $dpr_scan_budget($clock) [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
