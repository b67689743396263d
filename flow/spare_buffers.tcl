# Buffers that neither timing nor the design rules need

# Sourced by flow/route_post.tcl (the global route's area step) and by
# flow/eco_round.tcl (the area round on the routed database).
#
# A candidate is a plain buffer, not an input, output, hold, clock, reset
# stage or scan buffer, that drives one sink, whose two nets span 80 um at
# most, and whose worst setup slack is at least 1 ns and worst hold slack
# 0.5 ns on the parasitics loaded. The largest margins go first until limit
# um2 are chosen. Returns the chosen buffers as {inst in_net out_net} and
# their area.
proc spare_buffers { limit } {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if { ![regexp {__buf_[0-9]+$} [$master getName]] || [regexp {^(input|output|hold|reset_stages|ctree|clk|scan_)} $name]
         || [$inst isDoNotTouch] } {
      continue
    }
    set in NULL
    set out NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set in [$iterm getNet]
      } elseif { [$iterm isOutputSignal] } {
        set out [$iterm getNet]
      }
    }
    if { $in eq "NULL" || $out eq "NULL" || [$out getSigType] ne "SIGNAL" || [$in getSigType] ne "SIGNAL"
         || [llength [$in getBTerms]] || [llength [$out getBTerms]] || [$out getITermCount] != 2 } {
      continue
    }
    set span 0
    foreach net [list $in $out] {
      set box [$net getTermBBox]
      set span [expr { $span + [ord::dbu_to_microns [expr { [$box xMax] - [$box xMin] + [$box yMax] - [$box yMin] }]] }]
    }
    set pin [get_pins $name/X]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if { $span > 80 || ![string is double -strict $setup] || ![string is double -strict $hold] || $setup < 1.0 || $hold < 0.5 } {
      continue
    }
    lappend candidates [list [expr { min($setup - 1.0, 3.0 * ($hold - 0.5)) }] $inst $in $out]
  }
  set area 0.0
  set chosen {}
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if { $area >= $limit } {
      break
    }
    lassign $candidate margin inst in out
    lappend chosen [list $inst $in $out]
    set master [$inst getMaster]
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
  puts [format "spare buffers: %d of %d candidates chosen, %.1f um2" [llength $chosen] [llength $candidates] $area]
  return [list $chosen $area]
}
