# After global routing

# Repair the antenna faults on the global route
# Layer jumpers first, since they add no cell: on final-8's global route they
# took the faults from 454 nets to 353 and left setup unchanged. Then one
# round of diodes at the gates, with no ratio margin: 1,040 diodes took the
# faults to 83 nets in 28 s and setup from +0.01 to -0.01 ns. Earlier tries
# failed by their size, not their kind: with a 30% margin, 2,742 diodes left
# the reroute in its maze stage after 28 minutes; with -allow_congestion, two
# rounds took setup to -2.42 ns. A round after detailed routing (release-3)
# forced a second detailed route that ended at 1,108 violations.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_before.log
repair_antennas -jumper_only -iterations 3
repair_antennas -diode_only -iterations 1

# Repair the slew and capacitance that the diodes break
# A net with a diode at each of its gates carries their junctions: on
# final-8's route the diodes took the slew misses from 22 pins to 70.
# After the diodes, repair_design on global-route parasitics stops with
# EST-0104 (inconsistent parasitics state), so it runs on placement
# parasitics; the diodes' load is mostly their own pin capacitance.
estimate_parasitics -placement
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
estimate_parasitics -global_routing
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
puts "route: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns after the antenna repair"
report_check_types -max_slew -max_capacitance -violators -format end
write_guides $::env(RESULTS_DIR)/route.guide
