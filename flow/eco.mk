# Repair rounds on the routed database (flow/eco.sh)

# Read by flow/eco.sh, which make final runs between the detailed route and
# the fill, and not by the flow's stages, so that a change here leaves the
# detailed route standing. Each entry is one round, in a session of its own:
#   clock    the clock repairs of flow/eco_clock.tcl
#   timing   the clock repairs, then the design, setup and hold repair
#   antenna  diodes on the antenna faults
#   full     timing, then antenna
# each followed by the detailed route of what changed. A round is kept only
# if its detailed route ends with no violation and its figures are better
# (flow/eco.sh). The rounds stop early once nothing is left to repair, or at
# the first round not kept.
# None by default: on final-15's detailed route, no round's detailed route
# has ended clean yet. The full round began at 4,295 violations and stood at
# 2,338 after five passes on guides from an incremental global route; the
# clock round alone, on the guides that flow/eco_round.tcl now gives, left
# 87 violations after 12 passes, met1 shorts at cell pins on its rerouted
# clock nets (runs/routed-eco.rst).
export DPR_ROUTED_ROUNDS ?=
