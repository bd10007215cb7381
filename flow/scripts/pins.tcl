# Pin regions by interface, used before and after global placement

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

# South edge: hits centre-west, box results and node requests east
set_io_pin_constraint -pin_names [pin_names {hit_*}] -region bottom:[expr {0.20 * $width}]-[expr {0.50 * $width}]
set_io_pin_constraint -pin_names [pin_names {box_* node_*}] -region bottom:[expr {0.55 * $width}]-[expr {0.97 * $width}]

# North edge: packer link over the output stage
set_io_pin_constraint -pin_names [pin_names {rec_*}] -region top:[expr {0.25 * $width}]-[expr {0.75 * $width}]

# West edge: register port, clocks, resets and scan
set_io_pin_constraint -pin_names [pin_names {cfg_* clk reg_clk rst_n reg_rst_n scan_*}] -region left:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
