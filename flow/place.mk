# Placement settings

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export DPR_FLOW_DIR := $(FLOW_DIR)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_global.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PLACE_DENSITY ?= 0.60
export DPR_PORT_REGISTER_DISTANCE ?= 50
export GPL_TIMING_DRIVEN = 1
# Keep routability mode off: nets across the macro rows, which block met1 to
# met3, overflow before any inflation, and it then inflated cells by a fifth
# and raised the density target to 0.99 until placement diverged
export GPL_ROUTABILITY_DRIVEN = 0
export HOLD_SLACK_MARGIN ?= 0.15
# The design repair after placement aims short of the SDC's slew and
# capacitance limits: flow/resize.tcl sets the margins for that stage alone
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
