# Picture of the ECO's patch area: openroad -no_splash -exit scripts/eco_picture.tcl, with ODB (the ECO's
# database), ADDED (the list of its new cells that the patch stage writes) and PNG set. The new
# cells are highlighted over the placement, and the picture is cut to the box around them.
read_db $::env(ODB)
file delete $::env(PNG)

set block [ord::get_db_block]
set file [open $::env(ADDED)]
set added {}
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_picture: no cell $name in $::env(ODB)"
  }
  lappend added $inst
}
close $file
if {![llength $added]} {
  error "eco_picture: no new cells"
}
set x_low 1e12
set y_low 1e12
set x_high -1e12
set y_high -1e12
foreach inst $added {
  set box [$inst getBBox]
  set x_low [expr {min($x_low, [$box xMin])}]
  set y_low [expr {min($y_low, [$box yMin])}]
  set x_high [expr {max($x_high, [$box xMax])}]
  set y_high [expr {max($y_high, [$box yMax])}]
}
set margin [ord::microns_to_dbu 2.0]
set area [list [ord::dbu_to_microns [expr {$x_low - $margin}]] [ord::dbu_to_microns [expr {$y_low - $margin}]] \
  [ord::dbu_to_microns [expr {$x_high + $margin}]] [ord::dbu_to_microns [expr {$y_high + $margin}]]]
puts "eco_picture: [llength $added] new cells in the box $area um"

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/V1" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::clear_highlights -1
  foreach inst $added {
    gui::highlight_inst [$inst getName] 0
  }
  save_image -area $area -resolution 0.03 $::env(PNG)
} false

if {![file exists $::env(PNG)]} {
  error "no image written to $::env(PNG)"
}
