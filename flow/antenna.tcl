# Antenna repair after global routing

# Repair with a margin, since the macros' input pins carry only the gate area
# that the run-time LEF gives them
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
