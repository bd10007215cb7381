# Floorplan, macro placement and pins
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS)/1_synth.v
link_design bhc

set db [ord::get_db]
set block [ord::get_db_block]
set site [[$db findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Area at the start, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} [$master getName] -> drive]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Taps: one per 25 um of row plus both row ends, on a core first sized without them
set tap [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]
set margin [expr {2 * $row_height}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set total [expr {$cell_area + $macro_area}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {$total / $utilization}]
  # (aspect * H - 2 m) (H - 2 m) = core area, for the die height H
  set b [expr {-2.0 * $margin * ($aspect + 1)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
  set rows [expr {round(($height - 2 * $margin) / $row_height)}]
  set core_width [expr {$aspect * ($rows * $row_height + 2 * $margin) - 2 * $margin}]
  set taps [expr {$rows * (ceil($core_width / 25.0) + 2)}]
  set total [expr {$cell_area + $macro_area + $taps * $tap_area}]
}
set die_height [expr {$rows * $row_height + 2 * $margin}]
set die_width [expr {$aspect * $die_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps %.1f um2, die %.3f x %.3f um" \
  $cell_area $macro_area [expr {$taps * $tap_area}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Macros
set halo $::env(MACRO_HALO)
set edge [expr {$halo + $::env(MACRO_EDGE_ROWS) * $row_height}]
set stack_rams {}
set output_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend stack_rams [list [$inst getName] $inst] }
    fakeram_256x128 { lappend output_rams [list [$inst getName] $inst] }
  }
}
set stack_rams [lmap item [lsort -dictionary -index 0 $stack_rams] {lindex $item 1}]
set output_rams [lmap item [lsort -dictionary -index 0 $output_rams] {lindex $item 1}]

# The first track of a layer and its pitch, in um
proc track_grid {layer_name direction} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set lines [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [ord::dbu_to_microns [lindex $lines 0]] [ord::dbu_to_microns [expr {[lindex $lines 1] - [lindex $lines 0]}]]]
}

# Moves the macro by less than one track so that its first signal pin is centred on a track.
proc align_pins {inst layer_name direction} {
  lassign [track_grid $layer_name $direction] origin pitch
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
  }
  set box [$iterm getBBox]
  if {$direction eq "x"} {
    set center [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  } else {
    set center [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set shift [expr {$pitch - fmod($center - $origin, $pitch)}]
  if {$shift >= $pitch - 0.0005} {
    set shift 0.0
  }
  lassign [$inst getLocation] x y
  if {$direction eq "x"} {
    $inst setLocation [expr {$x + [ord::microns_to_dbu $shift]}] $y
  } else {
    $inst setLocation $x [expr {$y + [ord::microns_to_dbu $shift]}]
  }
}

proc place_ram {inst x y orientation pin_layer pin_direction} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  align_pins $inst $pin_layer $pin_direction
  $inst setPlacementStatus FIRM
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Stack SRAMs: facing pairs from the south-east corner westwards, pins towards the pair's channel
set ram_width [ord::dbu_to_microns [[[lindex $stack_rams 0] getMaster] getWidth]]
set channel $::env(STACK_CHANNEL)
set pair_width [expr {2 * $ram_width + $channel}]
set pair_step [expr {$pair_width + 2 * $halo}]
set stack_bottom [expr {$row_height * ceil(($core_bottom + $edge) / $row_height)}]
set group_right [expr {$core_right - $edge}]
set index 0
foreach inst $stack_rams {
  set pair_right [expr {$group_right - ($index / 2) * $pair_step}]
  if {$index % 2 == 0} {
    place_ram $inst [expr {$pair_right - $ram_width}] $stack_bottom R0 M4 y
  } else {
    place_ram $inst [expr {$pair_right - $pair_width}] $stack_bottom MY M4 y
  }
  incr index
}
set pairs [expr {($index + 1) / 2}]
set group_left [expr {$group_right - $pairs * $pair_width - ($pairs - 1) * 2 * $halo}]

# Output SRAMs: turned R90 with their pins facing south, side by side under the north edge
set ram [lindex $output_rams 0]
set turned_width [ord::dbu_to_microns [[$ram getMaster] getHeight]]
set turned_height [ord::dbu_to_microns [[$ram getMaster] getWidth]]
set output_top [expr {$row_height * floor(($core_top - $edge) / $row_height)}]
set output_bottom [expr {$output_top - $turned_height}]
set span [expr {[llength $output_rams] * $turned_width + ([llength $output_rams] - 1) * 2 * $halo}]
set output_left [expr {($core_left + $core_right - $span) / 2}]
set index 0
foreach inst $output_rams {
  place_ram $inst [expr {$output_left + $index * ($turned_width + 2 * $halo)}] $output_bottom R90 M5 x
  incr index
}

# The pin channel of each stack pair carries the bank wiring, so it takes no logic at global placement.
set stack_top [expr {$stack_bottom + [ord::dbu_to_microns [[[lindex $stack_rams 0] getMaster] getHeight]]}]
for {set index 1} {$index < [llength $stack_rams]} {incr index 2} {
  set channel_right [expr {$group_right - ($index / 2) * $pair_step - $ram_width}]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$channel_right - $channel}]] [ord::microns_to_dbu $stack_bottom] \
    [ord::microns_to_dbu $channel_right] [ord::microns_to_dbu $stack_top]]
  $blockage setSoft
}

# Pins
source $::env(PROJECT_DIR)/flow/scripts/pins.tcl

write_stage 2_1_floorplan
