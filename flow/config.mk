# dpr flow settings

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
BUILD_DIR   ?= $(PROJECT_DIR)/build
VIEWS_DIR   ?= $(BUILD_DIR)/views
SRAM_KIT    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIBS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Design
export DESIGN_NAME = dpr
export PLATFORM    = sky130hd
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell sed -n '/"files"/,/\]/p' $(PROJECT_DIR)/design.json | grep -o 'rtl/[A-Za-z0-9_]*\.sv'))
# The top Makefile writes this file, which sources constraints/dpr_func.sdc
export SDC_FILE ?= $(BUILD_DIR)/flow/dpr_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM macros, through the run-time views of flow/sram_views.tcl
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 \
              sky130_sram_1kbyte_1rw1r_8x1024_8 \
              sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/flow/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/gds/$(macro).gds)

# Corners: the macros have a typical view only, used at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12500
# The correlator's row buffers are register arrays held in flops by design
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan: outline from the synthesized cell area (flow/floorplan.tcl)
export DPR_UTILIZATION ?= 0.45
export DPR_ASPECT ?= 1.25
export DPR_MACRO_HALO ?= 10
export DPR_CORE_MARGIN ?= 10
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = $(DPR_MACRO_HALO) $(DPR_MACRO_HALO)
export DPR_EDGE_CHANNEL ?= 20
export DPR_NORTH_CHANNEL ?= 40
export DPR_COLUMN_GAP ?= 20
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export TIE_SEPARATION = 5

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export DPR_FLOW_DIR := $(FLOW_DIR)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_global.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PLACE_DENSITY ?= 0.55
export DPR_PORT_REGISTER_DISTANCE ?= 50
export GPL_TIMING_DRIVEN = 1
# Keep routability mode off: nets across the macro rows, which block met1 to
# met3, overflow before any inflation, and it then inflated cells by a fifth
# and raised the density target to 0.99 until placement diverged
export GPL_ROUTABILITY_DRIVEN = 0
export HOLD_SLACK_MARGIN ?= 0.15

# Clock tree: flow/cts.tcl detaches the macro clock pins, flow/cts_post.tcl
# hangs them at their schedule offsets, sources the SDC again and repairs
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export DPR_SDC = $(SDC_FILE)
# The tree builder stops with CTS-0118 on its dummy loads, which have no master here
export CTS_ARGS = -sink_clustering_enable -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -repair_clock_nets -dont_use_dummy_load

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
# Skip the repairs after global routing: with overflow left, each of their
# incremental routes took over half an hour (timing repair) or stalled (antenna
# diodes). Timing is repaired after the tree, and what routing leaves of
# timing and antennas is closed by ECO on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Carry on through detailed routing with any overflow left, so that every run
# ends with a routed database to judge; the overflow stands in the run record
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
export DPR_GRT_MET1 ?= 0.2
export DPR_GRT_MET2 ?= 0.2
export DPR_GRT_MET3 ?= 0.1
export DPR_GRT_MET4 ?= 0.05

# Detailed routing and fill: stop after three router passes, so that the first
# pass ends in time; each pass takes 5 to 8 minutes with the overflow left
export DETAILED_ROUTE_END_ITERATION ?= 3
export USE_FILL = 1

# Routing layers: signals on met1 to met4, the grid on met4 and met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
