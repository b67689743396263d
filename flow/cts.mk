# Clock tree settings

# Clock tree: flow/cts.tcl detaches the macro clock pins, flow/cts_post.tcl
# hangs them at their schedule offsets, sources the SDC again and repairs
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export DPR_SDC = $(SDC_FILE)
# The tree builder stops with CTS-0118 on its dummy loads, which have no master here
export CTS_ARGS = -sink_clustering_enable -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -repair_clock_nets -dont_use_dummy_load
# Repair setup to 0.1 ns of slack after the tree and after global routing:
# the flow's slack at global route and sign-off's on the extracted detailed
# route differed by up to 0.11 ns (final-15 -0.058 and +0.035 ns, final-16
# -0.018 and -0.074 ns), on the half-cycle bank reads into the sequencer
export SETUP_SLACK_MARGIN ?= 0.1
