# After global routing

# The design and timing repairs on the global route, as the flow runs them,
# but each reroute after them may end with overflow, since the whole design
# is routed again after them (below): at met2's 15% derating the flow's own
# reroute stopped final-17 (GRT-0232) on one track over in two gcells at the
# mouth of the gap before the template, and at 10% it sent a bank address net
# round the template (1,880 um of guides, setup -0.529 ns).
proc route_reroute { } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
}

# Buffers that neither timing nor the design rules need come out first, and
# the design repair then puts back any that a rule needs. final-17's global
# route held 531,430 um2 of logic cells, 60.1% of the free core against the
# floorplan check's 60%; on it 355 such buffers held 1,847 um2.
source $::env(DPR_FLOW_DIR)/spare_buffers.tcl
lassign [spare_buffers $::env(DPR_GRT_SPARE_AREA)] chosen area
set names [lmap buffer $chosen { [lindex $buffer 0] getName }]
if { [llength $names] } {
  remove_buffers {*}$names
  foreach name $names {
    if { [[ord::get_db_block] findInst $name] ne "NULL" } {
      error "route: buffer $name is still in the design"
    }
  }
}
repair_design_helper
route_reroute
estimate_parasitics -global_routing
repair_timing_helper
route_reroute

# Route the whole design again, with the stage's congestion iterations
# The incremental reroutes above may leave a track over at the gap's mouth,
# and the antenna repair refuses a route with overflow (GRT-0045). This
# route stops the stage on any overflow, as the first one does.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_after_repairs.rpt
estimate_parasitics -global_routing
puts "route: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns after the whole route"

# The whole route moves nets that the timing repair had judged, so it runs
# again on this route (at met2's 10%, setup went from the repair's +0.07 to
# -0.295 ns after the whole route, probe t5)
repair_timing_helper
route_reroute
estimate_parasitics -global_routing
puts "route: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns after the repairs"

# Repair the antenna faults on the global route
# Layer jumpers first, since they add no cell: on final-8's global route they
# took the faults from 454 nets to 353 and left setup unchanged. Then one
# round of diodes at the gates, with no ratio margin: 1,040 diodes took the
# faults to 83 nets in 28 s and setup from +0.01 to -0.01 ns. Earlier tries
# failed by their size, not their kind: with a 30% margin, 2,742 diodes left
# the reroute in its maze stage after 28 minutes; with -allow_congestion, two
# rounds took setup to -2.42 ns. A round after detailed routing (release-3)
# forced a second detailed route that ended at 1,108 violations.
# The diodes load their nets (70 slew pins over on global-route parasitics,
# against 22 before), but no design repair follows them: on global-route
# parasitics repair_design stops with EST-0104 (inconsistent parasitics
# state), and after a repair on placement parasitics (8 slew faults, 6
# buffers) the detailed placement crashed in the global router's callback
# (signal 11 in GlobalRouter::addDirtyNet).
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_before.log
repair_antennas -jumper_only -iterations 3
repair_antennas -diode_only -iterations 1
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
puts "route: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns after the antenna repair"
report_check_types -max_slew -max_capacitance -violators -format end
write_guides $::env(RESULTS_DIR)/route.guide
