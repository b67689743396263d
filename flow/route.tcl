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

# Take the non-default rules off the clock nets
# With any congestion, the router drops them a few nets at a time and starts
# its overflow iterations again after each, which went on for over 150 passes.
# A wide-spacing rule on the designed trees overflowed in final-4 whether it
# stood on every trunk and tap, on clk_dac's trunk and taps, or on that trunk
# alone; without it the same database routed with no overflow.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "route: non-default rules taken off $cleared clock nets"

# Keep signal wires off the macros
# The SRAM views obstruct met1 and met2 in full but met3 and met4 only along
# their own wires, so the router threaded nets through the gaps over the
# banks, where detailed routing failed. These obstructions stop 2 um inside
# each edge, clear of the pins, so the channels must carry every net.
set inset [ord::microns_to_dbu 2]
set blocked 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach layer {met3 met4} {
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
      [expr { [$box xMin] + $inset }] [expr { [$box yMin] + $inset }] \
      [expr { [$box xMax] - $inset }] [expr { [$box yMax] - $inset }]
  }
  incr blocked
}
puts "route: met3 and met4 obstructed over $blocked macros"
