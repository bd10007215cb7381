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
  if {[info exists ::env(DIE_ROWS)] && $::env(DIE_ROWS) ne ""} {
    set rows $::env(DIE_ROWS)
  }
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
    fakeram_256x64 { lappend output_rams [list [$inst getName] $inst] }
  }
}
set stack_rams [lmap item [lsort -dictionary -index 0 $stack_rams] {lindex $item 1}]
set output_rams [lmap item [lsort -dictionary -index 0 $output_rams] {lindex $item 1}]

# Moves the macro up by less than one M4 track, so that its pins are centred on the tracks.
proc align_pins {inst} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  lassign [$grid getGridY] origin next
  set pitch [expr {$next - $origin}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
  }
  set box [$iterm getBBox]
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  set shift [expr {($pitch - ($center - $origin) % $pitch) % $pitch}]
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y + $shift}]
}

# Facing pairs from the right edge westwards: R0 on the right and MY on the left, so that both
# pin edges face the channel between them. A soft blockage keeps the channel for the wiring.
proc place_pairs {rams right bottom channel} {
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  set width [[[lindex $rams 0] getMaster] getWidth]
  set channel [ord::microns_to_dbu $channel]
  set pair_step [expr {2 * $width + $channel + 2 * $halo}]
  set right [ord::microns_to_dbu $right]
  set bottom [ord::microns_to_dbu $bottom]
  set index 0
  foreach inst $rams {
    set pair_right [expr {$right - ($index / 2) * $pair_step}]
    if {$index % 2 == 0} {
      $inst setOrient R0
      $inst setLocation [expr {$pair_right - $width}] $bottom
    } else {
      $inst setOrient MY
      $inst setLocation [expr {$pair_right - 2 * $width - $channel}] $bottom
    }
    align_pins $inst
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    if {$index % 2 == 1} {
      set left_box [$inst getBBox]
      set right_box [[lindex $rams [expr {$index - 1}]] getBBox]
      set blockage [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
      $blockage setSoft
    }
    incr index
  }
}

# Stack SRAMs in the south-east corner
set stack_bottom [expr {$row_height * ceil(($core_bottom + $edge) / $row_height)}]
place_pairs $stack_rams [expr {$core_right - $edge}] $stack_bottom $::env(STACK_CHANNEL)

# Output SRAM halves under the north edge, centred, one bank a pair
set output_master [[lindex $output_rams 0] getMaster]
set output_width [ord::dbu_to_microns [$output_master getWidth]]
set output_height [ord::dbu_to_microns [$output_master getHeight]]
set output_bottom [expr {$row_height * floor(($core_top - $edge) / $row_height) - $output_height}]
set pairs [expr {([llength $output_rams] + 1) / 2}]
set span [expr {$pairs * (2 * $output_width + $::env(OUTPUT_CHANNEL)) + ($pairs - 1) * 2 * $halo}]
place_pairs $output_rams [expr {($core_left + $core_right + $span) / 2}] $output_bottom $::env(OUTPUT_CHANNEL)
check_macros

# Pins
source $::env(PROJECT_DIR)/flow/scripts/pins.tcl

write_stage 2_1_floorplan
