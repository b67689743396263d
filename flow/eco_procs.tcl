# Procedures of the repairs on the routed database

# Sourced by flow/eco.tcl (the detailed-route stage's hook) and by
# flow/eco_round.tcl (make eco-rounds).

# Record where every cell stands and what it is
proc cell_states { } {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Lock the placed cells among insts, and return them
proc lock_cells { insts } {
  set locked {}
  foreach inst $insts {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Place cells that lock_cells locked again
proc unlock_cells { locked } {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Repair design rules, then setup and hold, on the extracted parasitics, and
# legalize the new and resized cells without moving the others
# Opens the incremental global route that route_changes closes.
proc repair_and_legalize { before } {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin 0.05 -repair_tns 100
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $before [$inst getName]]
         && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName] } {
      lappend kept $inst
    }
  }
  set locked [lock_cells $kept]
  detailed_placement
  unlock_cells $locked
}

# Route the nets whose cells changed since before
# Wires are taken off every net that a new, resized or moved cell touches,
# the incremental global route that the round opened is closed for them, and
# detailed routing repairs the rest.
proc route_changes { before } {
  set changed 0
  set after [cell_states]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr changed
      }
    }
  }
  puts "eco: wires taken off $changed nets"
  global_route -end_incremental

  # Report the rerouted nets whose guides run longest against their pin box
  set rows {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getWire] ne "NULL" } {
      continue
    }
    set box [$net getTermBBox]
    set span [expr { max([$box dx] + [$box dy], 1) }]
    set length 0
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      incr length [expr { max([$rect dx], [$rect dy]) }]
    }
    lappend rows [list [$net getName] [expr { $span / 1000.0 }] [expr { $length / 1000.0 }]]
  }
  foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 9] {
    puts [format "eco: rerouted %-40s pin box %7.1f um, guides %7.1f um" {*}$row]
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1 \
    -droute_end_iter $::env(DPR_ECO_ROUTE_END_ITERATION)
}
