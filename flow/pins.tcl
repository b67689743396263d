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

lassign [macro_box u_bank1_hi*] bank_left bank_bottom
lassign [macro_box u_bank0_lo*] - - bank_right
lassign [macro_box u_window_a*] window_left south_bottom - south_top
lassign [macro_box u_window_b*] - - window_right
lassign [macro_box u_template*] - - - template_top

# East: DAC outputs beside the warp, with the tester pins of the clk_dac chains
pin_region [ports_matching {^(dac_|clk_dac$|rst_dac_n$|scan_en$|scan_mode$|scan_(in|out)\[[0-4]\]$)}] \
  right $template_top [expr { $die_height - 60 }]

# South: detector inputs under the window macros and the capture unit
pin_region [ports_matching {^(det_|clk_adc$|rst_adc_n$|scan_(in|out)\[5\]$)}] \
  bottom $window_left $window_right

# West: pattern link below the bank block, beside the refill unit
pin_region [ports_matching {^(pat_|clk_pat$|rst_pat_n$|scan_(in|out)\[6\]$)}] \
  left [expr { ($south_bottom + $south_top) / 2 }] [expr { $bank_bottom + 100 }]

# North: register port over the east column and the register file
pin_region [ports_matching {^(reg_|clk_reg$|rst_reg_n$|scan_(in|out)\[7\]$)}] \
  top [expr { $bank_right + 20 }] [expr { $die_width - 20 }]

# Space the pins 5 um apart, so that the port registers pulled beside them
# spread along the edge instead of piling up at one end of the region
set ::env(PLACE_PINS_ARGS) "-min_distance 5"
