# SLVT share of the standard cells in the final database

set limit 25.0
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/results/6_final.odb"}]
if {![file exists $database]} {
  puts "FAIL vt_mix: no $database"
  exit 1
}
read_db $database

# PLANT=1 turns every third cell into SLVT in memory, and the check must fail.
if {[info exists ::env(PLANT)] && $::env(PLANT)} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set library [odb::read_lef [ord::get_db] $flow_home/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name] && [regexp {^(.*)_ASAP7_75t_L$} $name -> function]
        && [incr seen] % 3 == 0} {
      $inst swapMaster [$library findMaster ${function}_ASAP7_75t_SL]
      incr swapped
    }
  }
  puts "planted: $swapped cells turned into SLVT"
}

# Taps, fillers and decaps carry no logic and are not counted. Every other standard
# cell is, ties and clock and repair buffers included.
set cells 0
set slvt 0
set area 0.0
set slvt_area 0.0
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavor]} {
    puts "FAIL vt_mix: $name is no cell of the kit"
    exit 1
  }
  dict incr flavors $flavor
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {$flavor eq "SL"} {
    incr slvt
    set slvt_area [expr {$slvt_area + $cell_area}]
  }
}
if {$cells == 0} {
  puts "FAIL vt_mix: no standard cells in $database"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set text [format "%d SLVT of %d standard cells (%.2f%%, %.2f%% of their area), flavors %s, limit %.0f%% of cells" \
  $slvt $cells $share [expr {100.0 * $slvt_area / $area}] $flavors $limit]
if {$share > $limit} {
  puts "FAIL vt_mix: $text"
  exit 1
}
puts "PASS vt_mix: $text"
