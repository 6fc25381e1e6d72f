# ----------------------------------------------------------------------------
# image.tcl
# Layout picture of a chip top database
# ----------------------------------------------------------------------------

read_db $::env(IMAGE_ODB)

# Pictures need the event loop of the GUI, so the commands run inside it.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
} false
