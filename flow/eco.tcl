# Repairs on the routed database

source $::env(DPR_FLOW_DIR)/eco_procs.tcl

# Time the routed database with extracted parasitics
proc eco_timing { round } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$round.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set ::eco_setup [worst_slack -max]
  set ::eco_hold [worst_slack -min]
  set ::eco_rules [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
  puts [format "eco: round %d, setup %.3f ns, hold %.3f ns, %d slew and capacitance misses" \
    $round $::eco_setup $::eco_hold $::eco_rules]
}

# Keep the detailed route before any repair
# final-5's repair rounds ran for hours after a detailed route of 2 h 20 min
# that was never written, since this hook runs before the stage writes.
write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

set ::clock_tree_built 1
source $::env(DPR_SDC)
define_process_corner -ext_model_index 0 X
# Each round times the database on extracted parasitics first. Extraction
# drops the router's patches (final-8: 852 met3 minimum-area faults at
# sign-off in a database written after it), so the stage extracts only ahead
# of a repair, whose detailed route makes the patches again, and never after
# the last detailed route: with no round, nothing is extracted here, and
# sign-off gives the routed timing.
set rounds $::env(DPR_ECO_ROUNDS)
for { set round 1 } { $round <= $rounds } { incr round } {
  eco_timing $round
  if { $::eco_setup >= 0 && $::eco_hold >= 0 && $::eco_rules == 0 } {
    break
  }

  # Repair, then route the nets of the new and changed cells again
  # The repairs see the extracted RC of every wire that stays, and estimates
  # only for the nets that they create.
  set before [cell_states]
  repair_and_legalize $before
  route_changes $before
}

# Repair the antenna faults, with every other cell held in place
# The router's repair legalizes its diodes with the detailed placer. Left
# free, the placer shifted their neighbours too, and after final-3's 1,445
# diodes the detailed route began again at 32,487 violations. Locked, the
# other cells stay, each diode takes a free site, and only the repaired nets
# change. A rerouted net can break the rule again, so DPR_ANTENNA_ROUNDS
# sets how many rounds may run.
for { set round 1 } { $round <= $::env(DPR_ANTENNA_ROUNDS) } { incr round } {
  set locked [lock_cells [[ord::get_db_block] getInsts]]
  set repaired [repair_antennas]
  unlock_cells $locked
  puts "eco: antenna round $round, repair [expr { $repaired ? {made} : {not needed} }]"
  if { !$repaired } {
    break
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1 \
    -droute_end_iter $::env(DPR_ECO_ROUTE_END_ITERATION)
}
