# After global routing

# Repair antennas on the global route, with margin
# Repaired after detailed routing instead, final-3's first round inserted
# 1,445 diodes on 541 nets and cost a second detailed route of over three
# hours. On final-4's global route, 521 nets (603 pins) break the rule, 414
# of the pins on met3. The margin covers the detours that detailed routing
# adds; flow/eco.tcl repairs what is left after detailed routing.
# Without -allow_congestion the router's reroute of the repaired nets was
# still in its maze stage 28 minutes after inserting 2,742 diodes, so the
# reroute may leave overflow for detailed routing to resolve. Two rounds:
# they found 757 and then 262 faults within the margin and inserted 2,742
# and 1,221 diodes; a third found 137 but could not legalize its 660 diodes
# beside the dac_x port registers (DPL-0036).
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_before.log
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
