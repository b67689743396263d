# Routing settings

# Global routing
# The first global route stops the stage on any overflow
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
# met3 and met4 carry no cell pins, and the straps and the macro obstructions
# are already blockages, so they are not derated; met1 loses a fifth to cell
# pins and their vias, and met2 an eighth (below). At 0.2 and 0.15 release-1's
# global route left met1 46% used and met4 15%, and its detailed route began
# with 28,020 met1 shorts of 50,013 violations. More derating of met1 and met2
# was tried on the current flow's clocked database: 0.35 and 0.15 overflowed
# (32 after 60 iterations), and 0.3 and 0.2 routed without overflow after 38
# iterations but then stalled in the incremental route after the design repair;
# any derating of met3 and met4 overflowed (runs/routability.rst, grt-adjust).
export DPR_GRT_MET1 ?= 0.2
# met2 at 0.12: the gap before the template carries the register port's
# nets and the north banks' and the template's write ports, and decides.
# With 0.15 the reroutes after the repairs left one track over at its mouth
# (GRT-0232 in final-17's first attempts), and after a whole second route the
# diodes' reroute did not end (probe t4); with 0.10 a reroute sent a bank
# address net round the template (setup -0.529 ns, probe t2); 0.05 routed,
# but left the detailed route far more to do (final-17: 3,441 violations
# after ten passes against final-16's 886 at 0.15).
export DPR_GRT_MET2 ?= 0.12
# The flow's own repairs on the global route are left out: they run in
# flow/route_post.tcl, whose reroutes after them may end with overflow, and a
# whole second route follows them.
export SKIP_INCREMENTAL_REPAIR = 1
# Area of the buffers that the global route's area step may take out
# (flow/route_post.tcl, flow/spare_buffers.tcl)
export DPR_GRT_SPARE_AREA ?= 2500
export DPR_GRT_MET3 ?= 0.0
export DPR_GRT_MET4 ?= 0.0

# Antennas: repaired by flow/route_post.tcl on the global route, with layer
# jumpers and one round of diodes. The flow's own rounds are left out: the
# one after global routing has no jumper step, and each one after detailed
# routing is a further detailed route.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export MAX_REPAIR_ANTENNAS_ITER_DRT =

# Detailed routing stops after a set number of passes, and each repair's
# detailed route after fewer. release-1's detailed route stood at 77
# violations from pass 28 to 31 and at 27 from pass 43 to 50 (5 h), where it
# was stopped without writing a database; final-5's reached 0 in 32 passes,
# final-3's in 44 and final-8's in 35, while final-9's stood at 1 (a met1
# short) when the earlier limit of 36 stopped it. Passes with a few
# violations left took 1 to 7 minutes each on final-9. A run that stops with
# violations left still writes its database, and sign-off reports what is
# left.
export DETAILED_ROUTE_END_ITERATION ?= 50
export DPR_ECO_ROUTE_END_ITERATION ?= 12

# Detailed routing, then flow/eco.tcl: the extracted timing of the detailed
# route, repair rounds on it, the antenna repair, and fill.
# No repair round by default: final-5's first round took setup from -0.647
# to -4.456 ns on its own detailed route, and a round cannot be taken back
# inside the stage.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/eco.tcl
export DPR_ECO_ROUNDS ?= 0
# No antenna round in the stage. Its diodes, on the faults that the global
# route's repair leaves, send the detailed route back to its first passes:
# final-14's round put 572 diodes on 177 nets, and its detailed route went
# from 909 violations to 14,788 after one pass and 3,288 after five. On
# release-3, 1,230 diodes ended at 1,108 violations after twelve passes.
# The stage keeps the route before any round as 5_2_route_drt.odb.
export DPR_ANTENNA_ROUNDS ?= 0
export USE_FILL = 1
