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

# Take the tree's non-default rules off the clock nets. With congestion left,
# the router otherwise drops them a few nets at a time and starts its overflow
# iterations again after each, which went on for over 150 passes.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "route: non-default rules taken off $cleared clock nets"

# Let the flow's incremental routes end with congestion too. GLOBAL_ROUTE_ARGS
# reaches only the first route, and the stage stopped with GRT-0116 at the
# incremental route after power recovery, leaving no database to route.
if { [info commands dpr_stock_global_route] eq "" } {
  rename global_route dpr_stock_global_route
  proc global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    dpr_stock_global_route {*}$args
  }
}
