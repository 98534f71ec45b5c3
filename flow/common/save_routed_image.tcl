# Usage: IMAGE_DB=routed.odb IMAGE=picture.png openroad -exit -no_init save_routed_image.tcl

read_db $::env(IMAGE_DB)

# The GUI runs offscreen here. Fill cells are hidden so that the wiring shows.
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution 0.1 $::env(IMAGE)
} false
