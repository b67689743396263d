# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set edge_channel $::env(DPR_EDGE_CHANNEL)
set north_channel $::env(DPR_NORTH_CHANNEL)
set column_gap $::env(DPR_COLUMN_GAP)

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

# The macros stand along the edges with their read ports toward one central
# region, which holds all the clk_dac logic. Nets between units then never have
# to pass a macro, since the macros block met1 to met4. Port 0 of each macro
# faces the edge channel, where only the write wiring runs.
lassign [macro_size [find_macro u_bank0_hi*]] bank_width bank_height
lassign [macro_size [find_macro u_window_a*]] window_width window_height
lassign [macro_size [find_macro u_template*]] template_width template_height
lassign [macro_size [find_macro u_surface*]] surface_width surface_height

# North row: the count banks side by side, mirrored so that both read ports
# face the sequencer's count register below, and the template at the east end
set north_y [snap [expr { $core_top - $north_channel - $bank_height }] y]
set x [expr { $core_left + $edge_channel }]
place_at [find_macro u_bank0_hi*] $x $north_y MX
set x [expr { $x + $bank_width + $column_gap }]
place_at [find_macro u_bank1_hi*] $x $north_y MX
set template_y [snap [expr { $core_top - $north_channel - $template_height }] y]
place_at [find_macro u_template*] [expr { $core_right - $edge_channel - $template_width }] $template_y MX

# South row: the position banks side by side and the surface at the east end,
# read ports north
set south_y [snap [expr { $core_bottom + $edge_channel }] y]
set x [expr { $core_left + $edge_channel }]
place_at [find_macro u_bank0_lo*] $x $south_y R0
set x [expr { $x + $bank_width + $column_gap }]
place_at [find_macro u_bank1_lo*] $x $south_y R0
place_at [find_macro u_surface*] [expr { $core_right - $edge_channel - $surface_width }] $south_y R0

# Windows halfway up the west and east edges, their read address pins toward
# the centre: the east one is mirrored
set middle_y [snap [expr { ($south_y + $bank_height + $north_y - $window_height) / 2 }] y]
# Then move them down by whole rows, at most three, until their top edge lies
# 0.3 to 1.5 um above a line of the global router's GCell grid. At 3.8 um above
# one, the GCell row across window B's top edge kept almost no vertical
# capacity, and final-6's and final-7's incremental global routes stopped there
# with one track over (GRT-0232).
set gcell $::env(DPR_GCELL)
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
for { set rows 0 } { $rows <= 3 } { incr rows } {
  set top [expr { $middle_y - $rows * $row_height + $window_height }]
  set above [expr { $top - $gcell * floor($top / $gcell) }]
  if { $above >= 0.3 && $above <= 1.5 } {
    set middle_y [expr { $middle_y - $rows * $row_height }]
    puts [format "Windows moved down %d rows: top edge %.2f um, %.2f um above a GCell line" $rows $top $above]
    break
  }
}
place_at [find_macro u_window_a*] [expr { $core_left + $edge_channel }] $middle_y R0
place_at [find_macro u_window_b*] [expr { $core_right - $edge_channel - $window_width }] $middle_y MY

# Keep the placer's logic out of the routing channels
# Write ports, side address pins and the register port reach the central
# region only through these channels, since the macros block met1 to met4.
# Cells spilled into them (correlator flops in the north channel) sent their
# clock and data nets straight across the banks. The blockages are soft, so
# that tie cells and buffers at the macro pins can still be legalized there,
# and the north and south channels stay open beside the register and detector
# pins for the port registers.
#
# A box is clamped to the core, and one that lies wholly outside it (where a
# channel's reach passes the core edge) is left out.
proc block_cells { x1 y1 x2 y2 } {
  set core [[ord::get_db_block] getCoreArea]
  set x1 [expr { max($x1, [ord::dbu_to_microns [$core xMin]]) }]
  set y1 [expr { max($y1, [ord::dbu_to_microns [$core yMin]]) }]
  set x2 [expr { min($x2, [ord::dbu_to_microns [$core xMax]]) }]
  set y2 [expr { min($y2, [ord::dbu_to_microns [$core yMax]]) }]
  if { $x1 >= $x2 || $y1 >= $y2 } {
    puts [format "Soft blockage left out: (%.2f %.2f) (%.2f %.2f) lies outside the core" $x1 $y1 $x2 $y2]
    return
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setSoft
  puts [format "Soft blockage (%.2f %.2f) (%.2f %.2f)" $x1 $y1 $x2 $y2]
}
set port_reach $::env(DPR_PORT_CHANNEL_REACH)
set north_top [expr { $north_y + $bank_height }]
set template_left [expr { $core_right - $edge_channel - $template_width }]
set register_pins_left [expr { $template_left - 40 }]
set register_pins_right [expr { $template_left + 440 }]
block_cells $core_left $north_top [expr { $register_pins_left - $port_reach }] $core_top
block_cells [expr { $register_pins_right + $port_reach }] $north_top $core_right $core_top
block_cells [expr { $core_left + $edge_channel + 2 * $bank_width + $column_gap }] $template_y $template_left $north_top

# Keep the open part of the north channel to a band along the register pins
# final-5's north channel held the configuration registers, the sequencer's
# reference counter and correlator flops besides the port registers: 231 nets
# crossed the north row through its four gaps, and 25 two- and three-pin nets
# of over 200 um were routed at 2.5 to 7.3 times their span. Below the band a
# configuration register's wires cross the row once as the shared write data,
# not once per register.
block_cells [expr { $register_pins_left - $port_reach }] $north_top \
  [expr { $register_pins_right + $port_reach }] [expr { $core_top - $::env(DPR_NORTH_PORT_BAND) }]

set south_top [expr { $south_y }]
set bank_right [expr { $core_left + $edge_channel + 2 * $bank_width + $column_gap }]
set surface_left [expr { $core_right - $edge_channel - $surface_width }]
block_cells $core_left $core_bottom [expr { $bank_right + 2 - $port_reach }] $south_y
block_cells [expr { $bank_right + 80 + $port_reach }] $core_bottom $core_right $south_y
block_cells $bank_right $south_y $surface_left [expr { $south_y + $surface_height }]

# Keep logic out of the gap between window B and the template, from the
# corner where it opens into the channel above window B to the core edge. The
# register port's nets turn into the central region at the corner and cross
# the DAC outputs and the template's read data, and with the corner alone
# kept clear the placer filled the gap's east half (766 cells, 250 of them
# buffers, in 230 x 70 um), where the global route then stayed 81 over.
block_cells [expr { $template_left - 150 }] [expr { $middle_y + $window_height }] $core_right $north_y

# Keep logic out of the east end of the channel between the surface and
# window B, where the scan and DAC-y pins stand. Only the port registers, which
# the placement pulls to their pins, and the port and repair buffers are
# legalized there. With it open the placer filled it with the fit's divider
# and warp logic besides them: 81% of the area was cells on final-18's global
# route (final-16: 71%), and after five passes of the detailed route 2,142 of
# its 5,994 violations lay there.
block_cells [expr { $core_right - $::env(DPR_EAST_PIN_BAND) }] [expr { $south_y + $surface_height }] \
  $core_right $middle_y

# Report
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts [format "Macro %-22s %-5s (%.2f %.2f) (%.2f %.2f)" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
