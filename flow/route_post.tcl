# After global routing

# Report the antenna faults of the global route, without repairing them here
# On final-4's global route 521 nets (603 pins) break the rule, 414 of the
# pins on met3. Repair here needs a reroute of every net that the diodes and
# their legalization touch, on a route with no spare track:
# - with a 30% margin, the reroute after 2,742 diodes was still in its maze
#   stage after 28 minutes;
# - with -allow_congestion, two rounds (2,742 and 1,221 diodes) left 88 nets,
#   but the detours took setup from -0.04 to -2.42 ns and the slew misses
#   from 85 to 1,699; a third round could not be legalized (DPL-0036).
# So the faults are repaired on the detailed route by flow/eco.tcl, with
# every other cell held in place.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
