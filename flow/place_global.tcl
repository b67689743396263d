# After global placement

# Move the registers between two macros' read ports to the midpoints, pull the
# port registers to their pins, then stitch the chains by the resulting
# locations
source $::env(DPR_FLOW_DIR)/read_paths.tcl
source $::env(DPR_FLOW_DIR)/place.tcl
source $::env(DPR_FLOW_DIR)/scan_chains.tcl
