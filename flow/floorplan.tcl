# Core outline

# Sum the synthesized cell area and the macro area with its halo
set block [ord::get_db_block]
set halo $::env(DPR_MACRO_HALO)
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + ($width + 2 * $halo) * ($height + 2 * $halo) }]
  } else {
    set cell_area [expr { $cell_area + $width * $height }]
  }
}

# Size the core so that cells fill DPR_UTILIZATION of what the macros leave
set core_area [expr { $cell_area / $::env(DPR_UTILIZATION) + $macro_area }]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr { sqrt($core_area * $::env(DPR_ASPECT)) }]
if { [env_var_exists_and_non_empty DPR_CORE_WIDTH] } {
  set core_width $::env(DPR_CORE_WIDTH)
}
set core_width [expr { $site_width * round($core_width / $site_width) }]
set core_height [expr { $row_height * round($core_width / $::env(DPR_ASPECT) / $row_height) }]

set margin $::env(DPR_CORE_MARGIN)
set core_right [format %.3f [expr { $margin + $core_width }]]
set core_top [format %.3f [expr { $margin + $core_height }]]
set ::env(CORE_AREA) [list $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [list 0 0 [expr { $core_right + $margin }] [expr { $core_top + $margin }]]

puts [format "Outline: cells %.0f um2, macros with %.0f um halo %.0f um2" $cell_area $halo $macro_area]
puts [format "Outline: core %.2f x %.2f um for %.0f%% utilization, die %s" \
  $core_width $core_height \
  [expr { 100 * $cell_area / ($core_width * $core_height - $macro_area) }] $::env(DIE_AREA)]
