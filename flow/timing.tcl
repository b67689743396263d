# Placed timing by clock

# Run through the flow's environment: make timing STAGE=3_place
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DPR_STAGE).odb $::env(DPR_STAGE).sdc
estimate_parasitics -placement

proc value_or { dictionary key default } {
  if { [dict exists $dictionary $key] } {
    return [dict get $dictionary $key]
  }
  return $default
}

# Sum worst slack and total negative slack by capture clock
proc clock_summary { corner delay } {
  set worst {}
  set total {}
  set count {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
    set clock [get_property $path endpoint_clock]
    set clock [expr { $clock eq "" || $clock eq "NULL" ? "unclocked" : [get_name $clock] }]
    set slack [get_property $path slack]
    if { ![dict exists $worst $clock] || $slack < [dict get $worst $clock] } {
      dict set worst $clock $slack
    }
    if { $slack < 0 } {
      dict set total $clock [expr { [value_or $total $clock 0.0] + $slack }]
      dict set count $clock [expr { [value_or $count $clock 0] + 1 }]
    }
  }
  foreach clock [lsort [dict keys $worst]] {
    puts [format "Timing: %-5s %-4s %-9s WNS %7.3f ns  TNS %9.3f ns  %5d failing endpoints" \
      $corner $delay $clock [dict get $worst $clock] [value_or $total $clock 0.0] \
      [value_or $count $clock 0]]
  }
}

clock_summary slow max
clock_summary fast min

# List the worst paths of each clock, then show the worst one in full
foreach clock {clk_dac clk_adc clk_pat clk_reg} {
  foreach path [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] \
    -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts [format "Timing: path %-7s %7.3f ns  %s -> %s" $clock [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay max -corner slow -to [get_clocks $clock] -fields {fanout cap slew}
}
puts "Timing: worst hold paths at the fast corner"
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner fast

# Show the read-data hold window of the macros
puts "Timing: hold from the macros' read data at the fast corner"
report_checks -path_delay min -corner fast -through [get_pins *.u_macro/dout*] -group_path_count 5 \
  -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -through [get_pins *.u_macro/dout*]
