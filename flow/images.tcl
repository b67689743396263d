# Layout picture and placement density map

# Usage: make images (DPR_ODB and DPR_IMAGES set by the Makefile)
read_db $::env(DPR_ODB)
file mkdir $::env(DPR_IMAGES)

proc save_images { } {
  set out_dir $::env(DPR_IMAGES)
  set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  set resolution [expr { $die_height / 1200.0 }]

  # Draw cells, macros and pins without wires
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $out_dir/layout.png
  puts "Images: $out_dir/layout.png"

  # Colour the bins by cell density
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement GridX 20
  gui::set_heatmap Placement GridY 20
  save_image -resolution $resolution $out_dir/density.png
  puts "Images: $out_dir/density.png"
}

# Render in an offscreen window
gui::show save_images false
