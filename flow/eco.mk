# Repair rounds on the routed database (flow/eco.sh)

# Read by flow/eco.sh, which make final runs between the detailed route and
# the fill, and not by the flow's stages, so that a change here leaves the
# detailed route standing. Each entry is one round, in a session of its own:
#   clock    the clock repairs of flow/eco_clock.tcl, then hold repair
#   timing   the clock repairs, then the design, setup and hold repair
#   antenna  diodes on the antenna faults
#   full     timing, then antenna
# each followed by the detailed route of what changed. A round is kept only
# if its detailed route ends with no violation and its figures are better
# (flow/eco.sh). The rounds stop early once nothing is left to repair, or at
# the first round not kept.
# On final-15's detailed route the clock round routed clean once its
# detailed route ran once per session (runs/routed-eco.rst, pF4 and pF5);
# the timing round then takes the slew and capacitance misses. A round that
# is not kept leaves the database before it standing.
export DPR_ROUTED_ROUNDS ?= clock timing
