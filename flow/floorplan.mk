# Floorplan settings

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
export DPR_NORTH_CHANNEL ?= 50
export DPR_COLUMN_GAP ?= 20
# The global router's GCell on sky130hd (GCELLGRID step of the route logs), to
# which the windows' top edges are set
export DPR_GCELL ?= 6.9
# Open length of the north and south channels beyond the pins, for port registers
export DPR_PORT_CHANNEL_REACH ?= 60
# Height of the band along the north edge where the port registers may stand;
# the rest of the north channel is kept for the wires that cross the north row
export DPR_NORTH_PORT_BAND ?= 12
# Width of the band along the east edge between the surface and window B that
# is kept free of logic other than the port registers and buffers. At 60 um
# (probe 19a) the tree step left 26 register clock pins over 150 ps at tt on
# placement parasitics (0 at 100 um), and the area step's buffer removal
# crashed in the global router's callback (signal 11 in removeNet).
export DPR_EAST_PIN_BAND ?= 100
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export TIE_SEPARATION = 5
