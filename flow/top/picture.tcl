# Layout picture of the placed top: cells, slices, fences, pins and supply straps
read_db $::env(PICTURE_ODB)

# About 2,800 pixels over the die's height
set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set ::picture_resolution [expr {$height / 2800.0}]

proc save_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::picture_resolution $::env(PICTURE_PNG)
}

gui::show save_picture false
