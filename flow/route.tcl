# Global routing settings

# Keep tie cells one site clear of their neighbours (npc.2 beside some cells)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Derate the lower layers more than the upper ones. Cell pins crowd met1 and
# met2, while met3 and met4 mostly carry the long nets past the macros.
set_global_routing_layer_adjustment met1 $::env(DPR_GRT_MET1)
set_global_routing_layer_adjustment met2 $::env(DPR_GRT_MET2)
set_global_routing_layer_adjustment met3 $::env(DPR_GRT_MET3)
set_global_routing_layer_adjustment met4 $::env(DPR_GRT_MET4)
set_routing_layers -signal met1-met4 -clock met3-met4
