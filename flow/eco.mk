# Repair rounds on the routed database (flow/eco.sh)

# Read by flow/eco.sh, which make final runs between the detailed route and
# the fill, and not by the flow's stages, so that a change here leaves the
# detailed route standing. Each entry is one round, in a session of its own:
#   clock    the clock repairs of flow/eco_clock.tcl with the drive split,
#            then hold repair (none after a split)
#   timing   the detours of a detour round, the clock repairs, then the
#            design, setup and hold repair
#   detour   the nets that the global route sent the long way round, routed
#            again inside their pins' box
#   antenna  diodes on the antenna faults
#   reroute  the nets of DPR_ECO_NETS, their wires taken off
#   full     timing, then antenna
#   area     buffers that neither timing nor the design rules need taken out,
#            up to DPR_ECO_AREA um2
# each followed by the detailed route of what changed. A round is kept only
# if its detailed route ends with no violation and its figures are better
# (flow/eco.sh). The rounds stop early once nothing is left to repair, or at
# the first round not kept.
# On final-15's detailed route one timing round (clock repairs, design,
# setup and hold repair) routed clean in 13 passes and took setup from
# -0.102 to +0.043 ns and the slew and capacitance misses from 188 to 55, but
# hold to -0.061 ns, since its session repairs hold before the changed nets
# have parasitics (fin16e, runs/routed-eco.rst). On final-19's detailed
# route the first timing round with the detours (commit 9fcc00a) routed clean
# and took the slew and capacitance misses from 179 to 71, but setup only
# from -0.298 to -0.275 ns, hold to -0.135 ns and the antenna nets from 170
# to 176; it was carried for hold, and the second timing round stopped in its
# detailed placement (DPL-0036 at u_correlator.slot_word[0][595])
# (runs/routed-eco-19.rst); with the placement fallback, the second timing
# round by hand made final-20, and make final runs the two timing rounds.
# Rerun through flow/eco.sh in one piece (commit 2460207), they gave a
# database identical to final-20's. A clock round after them splits
# clk_dac's trunk and tap drives (runs/routed-eco-20.rst); it is not listed,
# since the timing rounds after it left setup missed.
#
# A reroute round takes the wires off the nets of DPR_ECO_NETS and of the
# cells of DPR_ECO_CELLS, which it first moves to the nearest free site
# DPR_ECO_SHIFT um to their right, and routes them again; with
# DPR_ECO_RESET_STAGES 1 it also gives the foreign reset stages their
# buffers (flow/reset_stages.tcl) and routes the nets these touch.
# final-16's detailed route stopped at its 50-pass limit with one met1 short
# between _26854_ and _26975_ over the B pin of the nand2 _67313_; the two
# nets routed again alone gave the same short, and with _67313_ moved 5 um
# the round routed clean. final-16 is the detailed route of commit 32f6640
# with the round of commit d3bafeb:
#   DPR_ROUTED_ROUNDS=reroute DPR_ECO_NETS="_26854_ _26975_" \
#   DPR_ECO_CELLS=_67313_ DPR_ECO_SHIFT=5 DPR_ECO_RESET_STAGES=1 make eco-rounds
# A later placement gives other nets, and places the reset stages' buffers
# itself, so no reroute round is named here.
#
# An area round takes out buffers that neither timing nor the design rules
# need (flow/eco_round.tcl): final-17's global route held 531,430 um2 of
# cells, 60.1% of the free core against the floorplan check's 60%. Its
# selection and removal were run on that global route (355 buffers,
# 1,847 um2 on placement parasitics), but no round has run on a detailed
# route yet, so make final runs it only when asked:
#   make final DPR_ROUTED_ROUNDS=area
export DPR_ECO_NETS ?=
export DPR_ECO_CELLS ?=
export DPR_ECO_SHIFT ?= 5
export DPR_ECO_RESET_STAGES ?= 0
export DPR_ECO_AREA ?= 2500
export DPR_ROUTED_ROUNDS ?= timing timing
