# Layout picture of a database: openroad -no_splash -exit scripts/layout_picture.tcl, with ODB and PNG set
read_db $::env(ODB)
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.05 $::env(PNG)
} false
