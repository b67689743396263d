# One repair round on the routed database

# Run by flow/eco.sh (make eco-rounds) through the flow's environment.
# Reads DPR_ECO_IN, makes one round of kind DPR_ECO_KIND (timing or
# antenna), routes what it changed, and writes DPR_ECO_OUT with a figures
# line before and after the round:
#   eco: <label> setup <ns> hold <ns> rules <count> antennas <count>
# flow/eco.sh keeps the round only if its figures are better.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(DPR_ECO_IN)] 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(DPR_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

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

# Time the database with extracted parasitics and count antenna faults
proc eco_figures { label } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_[pid].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set rules [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  set antennas [check_antennas]
  puts [format "eco: %s setup %.3f hold %.3f rules %d antennas %d" \
    $label [worst_slack -max] [worst_slack -min] $rules $antennas]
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
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1
}

eco_figures before
set before [cell_states]
if { $::env(DPR_ECO_KIND) eq "timing" } {
  global_route -start_incremental

  # Repair design rules, then setup and hold, on the extracted parasitics
  repair_design
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin 0.05 -repair_tns 100

  # Legalize the new and changed cells without moving the others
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
  route_changes $before
} elseif { $::env(DPR_ECO_KIND) eq "antenna" } {
  # Repair the antenna faults, with every other cell held in place
  # Left free, the placer shifted the diodes' neighbours too, and after
  # final-3's 1,445 diodes the detailed route began again at 32,487
  # violations. Locked, each diode takes a free site.
  # The repair routes the repaired nets globally itself, as in the flow's
  # own antenna rounds, so only the detailed route follows.
  set locked [lock_cells [[ord::get_db_block] getInsts]]
  repair_antennas
  unlock_cells $locked
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1
} else {
  error "eco: DPR_ECO_KIND is $::env(DPR_ECO_KIND), not timing or antenna"
}
eco_figures after
if { ![design_is_routed] } {
  error "eco: the database has unrouted nets after the round"
}
write_db $::env(DPR_ECO_OUT)
