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

source $::env(DPR_FLOW_DIR)/eco_procs.tcl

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

eco_figures before
set before [cell_states]
if { $::env(DPR_ECO_KIND) eq "timing" } {
  repair_and_legalize $before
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
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1 \
    -droute_end_iter $::env(DPR_ECO_ROUTE_END_ITERATION)
} else {
  error "eco: DPR_ECO_KIND is $::env(DPR_ECO_KIND), not timing or antenna"
}
if { ![design_is_routed] } {
  error "eco: the database has unrouted nets after the round"
}
# Write the database ahead of the figures, since extraction drops the
# router's patches (flow/eco.tcl)
write_db $::env(DPR_ECO_OUT)
eco_figures after
