# Before the design repair after placement

# The repair aims short of the SDC's slew and capacitance limits, since routed
# nets load their drivers more than the estimates: final-9's global route had
# 70 slew misses on its estimated parasitics and 657 at sign-off on the
# detailed route, and release-3's 45 and 493.
# The margins are set here, for this stage's process alone, and not for the
# repair after global routing: with them there as well, final-13's repair
# found 1,182 slew faults, put in 233 buffers and resized 1,083 cells, and the
# global router's reroute after the antenna diodes then stopped with GRT-0232
# (congestion too high) after about 40 minutes in its maze stage; without
# them, on the same clocked database (probe pB2), the repair found 47 faults,
# the reroute ended in seconds, and 23 slew pins stood over at ss against
# final-12's 85.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 20
