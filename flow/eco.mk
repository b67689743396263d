# Repair rounds on the routed database (flow/eco.sh)

# Read by flow/eco.sh, which make final runs between the detailed route and
# the fill, and not by the flow's stages, so that a change here leaves the
# detailed route standing. Each entry is one round, in a session of its own:
#   clock    the clock repairs of flow/eco_clock.tcl, then hold repair
#   timing   the clock repairs, then the design, setup and hold repair
#   antenna  diodes on the antenna faults
#   reroute  the nets of DPR_ECO_NETS, their wires taken off
#   full     timing, then antenna
# each followed by the detailed route of what changed. A round is kept only
# if its detailed route ends with no violation and its figures are better
# (flow/eco.sh). The rounds stop early once nothing is left to repair, or at
# the first round not kept.
# On final-15's detailed route one timing round (clock repairs, design,
# setup and hold repair) routed clean in 13 passes and took setup from
# -0.102 to +0.043 ns and the slew and capacitance misses from 188 to 55, but
# hold to -0.061 ns, since its session repairs hold before the changed nets
# have parasitics (fin16e, runs/routed-eco.rst). No repair round has been
# kept, so make final runs only the reroute below; for the timing rounds, for
# example
#   make final DPR_ROUTED_ROUNDS="timing timing"
# which lets the second round repair hold on the first's extraction.
#
# final-16's detailed route stopped at its 50-pass limit with one met1 short
# between these two nets at (1,202.14, 833.10) um, over the B pin of the
# nand2 _67313_, which it had kept over its last 24 passes. Routed again alone, the two
# nets gave the same short, so the reroute round moves that cell to the
# nearest free site 5 um to its right and routes its nets again with them.
export DPR_ECO_NETS ?= _26854_ _26975_
export DPR_ECO_CELLS ?= _67313_
export DPR_ECO_SHIFT ?= 5
export DPR_ROUTED_ROUNDS ?= reroute
