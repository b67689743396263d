# Pins by edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc macro_box { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
    }
  }
  utl::error FLW 902 "No macro matches $pattern"
}

proc ports_matching { expression } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp $expression [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc pin_region { names edge from to } {
  puts [format "Pins: %3d on %-6s %7.1f to %7.1f um" [llength $names] $edge $from $to]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $from $to]
}

lassign [macro_box u_window_a*] - window_bottom - window_top
lassign [macro_box u_window_b*] - east_bottom - east_top
lassign [macro_box u_bank0_lo*] - - - south_top
lassign [macro_box u_bank1_lo*] - - bank_right
lassign [macro_box u_bank0_hi*] - north_bottom
lassign [macro_box u_template*] template_left template_bottom
lassign [macro_box u_surface*] - - - surface_top

# East: DAC outputs in the two gaps beside window B, toward the warp
pin_region [ports_matching {^(dac_x|clk_dac$|rst_dac_n$)}] \
  right [expr { $east_top + 5 }] [expr { $template_bottom - 5 }]
pin_region [ports_matching {^(dac_y|dac_blank$|dac_strobe$|scan_en$|scan_mode$|scan_(in|out)\[[0-4]\]$)}] \
  right [expr { $surface_top + 5 }] [expr { $east_bottom - 5 }]

# South: detector inputs at the gap between the position banks and the surface
pin_region [ports_matching {^(det_|clk_adc$|rst_adc_n$|scan_(in|out)\[5\]$)}] \
  bottom [expr { $bank_right + 2 }] [expr { $bank_right + 80 }]

# West: pattern link between the bank rows, beside window A and the refill
pin_region [ports_matching {^(pat_|clk_pat$|rst_pat_n$|scan_(in|out)\[6\]$)}] \
  left [expr { $south_top + 5 }] [expr { $north_bottom - 5 }]

# North: register port over the gap before the template and the template
# itself, whose host port faces the north channel. Pins over the count banks
# sent their nets across the banks, since the gap was the only way down.
pin_region [ports_matching {^(reg_|clk_reg$|rst_reg_n$|scan_(in|out)\[7\]$)}] \
  top [expr { $template_left - 40 }] [expr { $template_left + 440 }]

# Space the pins 2.5 um apart, so that the port registers pulled beside them
# spread along the edge instead of piling up at one end of the region. The
# 68 um gap above window B holds 18 pins at this spacing.
# Keep the west pins off the middle of window A's side. Between the core edge
# and the window's halo lies a column of 9.8 um, the rows' tap cells among
# it, where no port register is legal, so a pin there has its register
# legalized past the window's end: release-1 placed pat_tdata[0] at
# y 678.8 um and its register 148 um away. Within 50 um of either end the
# register stands below or above the window, within 100 um of its pin; the
# two gaps then hold the 71 west pins with 285 um of edge for 178 um needed.
set west_clear_from [expr { $window_bottom + 50 }]
set west_clear_to [expr { $window_top - 50 }]
puts [format "Pins: none on left %7.1f to %7.1f um, beside window A" $west_clear_from $west_clear_to]
set ::env(PLACE_PINS_ARGS) [format "-min_distance 2.5 -exclude left:%.2f-%.2f" $west_clear_from $west_clear_to]
