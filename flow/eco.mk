# Repair rounds on the routed database (flow/eco.sh)

# Read by flow/eco.sh, which make final runs between the detailed route and
# the fill, and not by the flow's stages, so that a change here leaves the
# detailed route standing. Each entry is one round, in a session of its own:
# full is the clock repairs (flow/eco_clock.tcl), the design, setup and hold
# repair and the antenna diodes, each followed by the detailed route of what
# changed. The rounds stop early once nothing is left to repair, or when a
# round makes the figures no better.
export DPR_ROUTED_ROUNDS ?= full
