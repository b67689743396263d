# Clocks

foreach clock {clk_dac clk_adc clk_pat clk_reg} {
  create_clock -name $clock -period $dpr_period($clock) [get_ports $clock]
  set_clock_uncertainty -setup $dpr_setup_uncertainty($clock) [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
