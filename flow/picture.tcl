source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / $::env(PICTURE_PIXELS)}]

# The display controls act only inside the window, which is opened offscreen for these two pictures.
proc draw_pictures {resolution} {
  # placement with the grid
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Layers/Metal1" visible false
  gui::set_display_controls "Layers/TopMetal1" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $::env(PICTURE_PNG)

  # cell density
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement rebuild
  save_image -resolution $resolution [file rootname $::env(PICTURE_PNG)]_density.png
}
gui::show "draw_pictures $resolution" false
