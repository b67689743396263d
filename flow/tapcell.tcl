# Taps and macro keep-outs

# Round the halo up to whole sites and rows, so that every row segment left
# beside a macro stays on the site grid of the full rows
set row [lindex [[ord::get_db_block] getRows] 0]
set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]
set halo_x [expr { $site_width * ceil($::env(DPR_MACRO_HALO) / $site_width) }]
set halo_y [expr { $row_height * ceil($::env(DPR_MACRO_HALO) / $row_height) }]

# Cut the rows under the halos, drop segments too short to hold a tap, and tap
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# Block placement in the halos, which the row cuts alone leave open to
# global placement
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(DPR_MACRO_HALO)]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]
  }
}
