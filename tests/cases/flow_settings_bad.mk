# Flow settings made wrong on purpose: signals up to met5, outline sized for
# 60% and no macro halo. scripts/check_floorplan.tcl must reject them.
export DPR_UTILIZATION = 0.60
export DPR_ASPECT = 1.25
export DPR_MACRO_HALO = 0
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
