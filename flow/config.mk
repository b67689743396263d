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
export DPR_PORT_CHANNEL ?= 40
export DPR_WEST_CHANNEL ?= 30
export DPR_SEQUENCER_CHANNEL ?= 60
export DPR_COLUMN_GAP ?= 20
export DPR_SOUTH_GAP ?= 40
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export TIE_SEPARATION = 5

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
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

# Routing layers: signals on met1 to met4, the grid on met4 and met5
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
