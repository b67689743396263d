# Registers between two macros

# A register whose data come from the read ports of two macros, such as the
# sequencer's dwell registers behind a pair of banks, has the same wire length
# anywhere between the two pins, so the placer may leave it at one of them.
# final-16's dwell_x[4] stood beside u_bank1_lo's pin, 700 um from
# u_bank0_lo's, whose half-cycle read path then took seven repeaters and
# missed setup by 0.074 ns at ss. Each such register, with the gates of its
# data cone that carry the macros' data, is moved to the midpoint of the pins.
set block [ord::get_db_block]
set read_paths_depth 6
array unset ::read_paths_memo

proc read_paths_is_register { inst } {
  return [regexp {__s?e?df} [[$inst getMaster] getName]]
}

# Return the macro read pins behind an instance's inputs, as {macro x y}
proc read_paths_sources { inst depth } {
  set key [$inst getName]
  if { [info exists ::read_paths_memo($key)] } {
    return $::read_paths_memo($key)
  }
  set found {}
  if { $depth > 0 } {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set source [$driver getInst]
        if { [[$source getMaster] isBlock] } {
          lassign [$driver getAvgXY] ok x y
          if { $ok } {
            lappend found [list [$source getName] $x $y]
          }
        } elseif { ![read_paths_is_register $source] } {
          lappend found {*}[read_paths_sources $source [expr { $depth - 1 }]]
        }
      }
    }
  }
  set ::read_paths_memo($key) [lsort -unique $found]
  return $::read_paths_memo($key)
}

proc read_paths_macros { sources } {
  return [lsort -unique [lmap source $sources { lindex $source 0 }]]
}

# Collect the gates in a register's data cone that carry macro read data
proc read_paths_cone_gates { inst depth } {
  set gates {}
  if { $depth == 0 } {
    return $gates
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      if { ![$driver isOutputSignal] || [[$source getMaster] isBlock] || [read_paths_is_register $source] } {
        continue
      }
      if { [llength [read_paths_sources $source $depth]] } {
        lappend gates $source {*}[read_paths_cone_gates $source [expr { $depth - 1 }]]
      }
    }
  }
  return [lsort -unique $gates]
}

# Macro boxes with their halos and a band for the pins' escape
# At the halo's edge the moved cells sat over the banks' read pins, where the
# first global route of final-17 was short of tracks at its tenth iteration.
set read_paths_clearance 30
set read_paths_margin [ord::microns_to_dbu [expr { $::env(DPR_MACRO_HALO) + $read_paths_clearance }]]
set read_paths_halos {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend read_paths_halos [list [expr { [$box xMin] - $read_paths_margin }] [expr { [$box yMin] - $read_paths_margin }] \
      [expr { [$box xMax] + $read_paths_margin }] [expr { [$box yMax] + $read_paths_margin }]]
  }
}

proc read_paths_in_halo { x y halos } {
  foreach macro_box $halos {
    lassign $macro_box x0 y0 x1 y1
    if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
      return 1
    }
  }
  return 0
}

# Move each register and its data gates to the midpoint of the macros' pins
set read_paths_moved 0
set read_paths_gates 0
foreach inst [$block getInsts] {
  if { ![read_paths_is_register $inst] } {
    continue
  }
  set data [$inst findITerm D]
  if { $data eq "NULL" || [$data getNet] eq "NULL" } {
    continue
  }
  set sources {}
  foreach driver [[$data getNet] getITerms] {
    if { [$driver isOutputSignal] } {
      set source [$driver getInst]
      if { [[$source getMaster] isBlock] } {
        continue
      }
      if { ![read_paths_is_register $source] } {
        set sources [read_paths_sources $source $read_paths_depth]
      }
    }
  }
  set macros [read_paths_macros $sources]
  if { [llength $macros] < 2 } {
    continue
  }

  # Midpoint of the macros' mean pin positions
  set sum_x 0.0
  set sum_y 0.0
  foreach macro $macros {
    set pins [lsearch -all -inline -index 0 $sources $macro]
    set sum_x [expr { $sum_x + [tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / double([llength $pins]) }]
    set sum_y [expr { $sum_y + [tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 2 }]] / double([llength $pins]) }]
  }
  set target_x [expr { int($sum_x / [llength $macros]) }]
  set target_y [expr { int($sum_y / [llength $macros]) }]

  # Step out of the macros' halos by the shortest move that clears them all,
  # since pins on one edge of two macros side by side have their midpoint on
  # the first macro, or in the gap between them
  set moves {}
  foreach macro_box $read_paths_halos {
    lassign $macro_box x0 y0 x1 y1
    if { $target_x > $x0 && $target_x < $x1 && $target_y > $y0 && $target_y < $y1 } {
      lappend moves [list [expr { $target_x - $x0 }] $x0 $target_y] [list [expr { $x1 - $target_x }] $x1 $target_y] \
        [list [expr { $target_y - $y0 }] $target_x $y0] [list [expr { $y1 - $target_y }] $target_x $y1]
    }
  }
  foreach move [lsort -integer -index 0 $moves] {
    lassign $move distance x y
    if { ![read_paths_in_halo $x $y $read_paths_halos] } {
      set target_x $x
      set target_y $y
      break
    }
  }

  set gates [read_paths_cone_gates $inst $read_paths_depth]
  foreach cell [list $inst {*}$gates] {
    $cell setLocation $target_x $target_y
  }
  incr read_paths_moved
  incr read_paths_gates [llength $gates]
  puts [format "Placement: %s between %s moved to (%.1f %.1f) with %d gates" [$inst getName] [join $macros " and "] \
    [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y] [llength $gates]]
}
puts "Placement: $read_paths_moved registers between two macros moved to their midpoints with $read_paths_gates gates"
