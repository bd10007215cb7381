# Starting utilization and the 4:1 outline

set results build/flow/results
set utilization_target 54.0
set aspect_target 4.0

# The floorplan sets the die height to whole rows plus its margins and the width to four
# heights. One row (0.27 um) more or less, with the width following, moves the core area
# of a 72 um die by about 0.8%, which is 0.4 points of utilization, so we allow 0.5 points.
# The width may round to one site (0.054 um), so it must lie within one site of four heights.
set utilization_tolerance 0.5

set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : [lindex [lsort [glob -nocomplain $results/2_*.odb]] end]}]
set final_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$results/6_final.odb"}]
set failures 0

proc verdict {name ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $text"
  if {!$ok} {
    incr ::failures
  }
}

# PLANT=1 narrows every outline by 2.5% in memory, and both targets must fail.
proc load {path} {
  if {$path eq "" || ![file exists $path]} {
    puts "FAIL outline: no database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[info exists ::env(PLANT)] && $::env(PLANT)} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set cut [expr {round(0.025 * [$die dx])}]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - $cut}] [$die yMax]]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] - $cut}] [$core yMax]]
    puts "planted: $path narrowed by [expr {double($cut) / [$block getDbUnitsPerMicron]}] um"
  }
  return $block
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Utilization at the start: cells as they stand there, taps and macros, over the core
set block [load $floorplan_db]
set used 0.0
set counts {cells 0 taps 0 macros 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.2f%% in %s (%d cells, %d taps, %d macros, %.1f of %.1f um2), target %.0f%% within %.1f points" \
    $utilization [file tail $floorplan_db] [dict get $counts cells] [dict get $counts taps] [dict get $counts macros] \
    $used $core_area $utilization_target $utilization_tolerance]

# Outline of the floorplan and of the final database
set site_width 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  break
}
foreach path [list $floorplan_db $final_db] {
  set block [load $path]
  set die [$block getDieArea]
  set width [microns $block [$die dx]]
  set height [microns $block [$die dy]]
  set error [expr {abs($width - $aspect_target * $height)}]
  verdict outline [expr {$site_width > 0 && $error <= [microns $block $site_width]}] \
    [format "%s die %.3f x %.3f um, %.4f:1, width %.3f um from four heights, tolerance one site (%.3f um)" \
      [file tail $path] $width $height [expr {$width / $height}] $error [microns $block $site_width]]
}

if {$failures} {
  exit 1
}
