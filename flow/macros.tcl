# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set port_channel $::env(DPR_PORT_CHANNEL)
set west_channel $::env(DPR_WEST_CHANNEL)
set sequencer_channel $::env(DPR_SEQUENCER_CHANNEL)
set column_gap $::env(DPR_COLUMN_GAP)
set south_gap $::env(DPR_SOUTH_GAP)

proc find_macro { pattern } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 901 "No macro matches $pattern"
}

proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Snap a lower-left corner down onto the site and row grid
proc snap { value axis } {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  lassign [$row getOrigin] origin_x origin_y
  if { $axis eq "x" } {
    set origin [ord::dbu_to_microns $origin_x]
    set step [ord::dbu_to_microns [[$row getSite] getWidth]]
  } else {
    set origin [ord::dbu_to_microns $origin_y]
    set step [ord::dbu_to_microns [[$row getSite] getHeight]]
  }
  return [expr { $origin + $step * floor(($value - $origin) / $step + 1e-6) }]
}

proc place_at { inst x y orient } {
  set x [snap $x x]
  set y [snap $y y]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

# Bank block in the north-west. Each column holds one half of the dwell
# word, each row one bank. The upper row is mirrored so that every read port
# faces the sequencer channel between the rows, and the east column is
# mirrored so that its port 1 address pins face the west column's across the
# column gap and its port 0 pins face east.
lassign [macro_size [find_macro u_bank0_hi*]] bank_width bank_height
set west_x [expr { $core_left + $west_channel }]
set east_x [expr { $west_x + $bank_width + $column_gap }]
set upper_y [snap [expr { $core_top - $port_channel - $bank_height }] y]
set lower_y [snap [expr { $upper_y - $sequencer_channel - $bank_height }] y]
place_at [find_macro u_bank0_hi*] $west_x $upper_y MX
place_at [find_macro u_bank0_lo*] $east_x $upper_y R180
place_at [find_macro u_bank1_hi*] $west_x $lower_y R0
place_at [find_macro u_bank1_lo*] $east_x $lower_y MY

# South row: windows and surface with their read ports facing north, the
# surface at the east end beside the correlator
set south_y [expr { $core_bottom + $port_channel }]
set x [expr { $core_left + $south_gap }]
foreach name {u_window_a* u_window_b* u_surface*} {
  set inst [find_macro $name]
  lassign [place_at $inst $x $south_y R0] placed_x
  set x [expr { $placed_x + [lindex [macro_size $inst] 0] + $south_gap }]
}

# Template in the east column, centred between the bank block and the core
# edge, its bottom level with the lower bank row. Mirrored so that its read
# port faces the correlator below and its host port the register file above.
set template [find_macro u_template*]
set template_width [lindex [macro_size $template] 0]
set template_x [expr { ($east_x + $bank_width + $core_right - $template_width) / 2 }]
place_at $template $template_x $lower_y MX

# Report
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts [format "Macro %-22s %-5s (%.2f %.2f) (%.2f %.2f)" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
