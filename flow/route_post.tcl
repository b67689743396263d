# After global routing

# Repair antennas on the global route, with margin
# Repaired after detailed routing instead, final-3's first round inserted
# 1,445 diodes on 541 nets and cost a second detailed route of over three
# hours. On final-4's global route, 22 nets break the rule; with a margin of
# 30% the router inserted 55 diodes and 18 jumpers in 8 s and left none. The
# margin covers the detours that detailed routing adds; the flow's rounds
# after detailed routing repair what is left.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_before.log
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
