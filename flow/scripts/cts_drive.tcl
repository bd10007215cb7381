# Clock tree steps of the patched RTL (CLOCK_TREE_REVISION = 2), sourced by cts.tcl once the
# tree is built and the constraints are read again: the clk pin level with the root, gates that
# drive the second level of their own trees, and drive rounds by slew. Release 1.2 builds its
# tree without them.

# The clk pin. The pin placer put it at the north end of the west edge, 45 um above the root of
# the tree, and the trunk ran 183 um to the root with a repeater in the middle. Once the root is
# known, the pin moves to the free M4 track of the west edge nearest the root's height, and the
# trunk's repeaters stand on the straight line from the pin to the root, nearer the pin, whose
# driver is weaker. That took 20 ps from every clk arrival at SS.
set clk_bterm [$block findBTerm clk]
set trunk_buffers {}
set net [$clk_bterm getNet]
while {1} {
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  if {[llength $loads] != 1} {
    break
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    break
  }
  lappend trunk_buffers $buffer
  set net [[$buffer findITerm Y] getNet]
}
set sum_x 0
set sum_y 0
set roots [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
foreach iterm $roots {
  lassign [center $iterm] x y
  incr sum_x $x
  incr sum_y $y
}
set root_x [expr {$sum_x / [llength $roots]}]
set root_y [expr {$sum_y / [llength $roots]}]
set clk_pin [lindex [$clk_bterm getBPins] 0]
set clk_box [lindex [$clk_pin getBoxes] 0]
set pin_layer [$clk_box getTechLayer]
set pin_x [list [$clk_box xMin] [$clk_box xMax]]
set pin_height [expr {[$clk_box yMax] - [$clk_box yMin]}]
set others {}
foreach bterm [$block getBTerms] {
  if {$bterm eq $clk_bterm} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == 0} {
        lappend others [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set spacing [ord::microns_to_dbu 1.0]
set die [$block getDieArea]
set best ""
foreach track [[$block findTrackGrid $pin_layer] getGridY] {
  if {$track < [$die yMin] + [ord::microns_to_dbu 2.0] || $track > [$die yMax] - [ord::microns_to_dbu 2.0]} {
    continue
  }
  set free 1
  foreach other $others {
    if {abs($other - $track) < $spacing} {
      set free 0
      break
    }
  }
  if {$free && ($best eq "" || abs($track - $root_y) < abs($best - $root_y))} {
    set best $track
  }
}
set old_y [expr {([$clk_box yMin] + [$clk_box yMax]) / 2}]
odb::dbBox_destroy $clk_box
odb::dbBox_create $clk_pin $pin_layer [lindex $pin_x 0] [expr {$best - $pin_height / 2}] \
  [lindex $pin_x 1] [expr {$best + $pin_height / 2}]
set count [llength $trunk_buffers]
set index 0
foreach buffer $trunk_buffers {
  incr index
  set fraction [expr {double($index) / ($count + 2)}]
  set master [$buffer getMaster]
  $buffer setLocation [expr {int($fraction * $root_x) - [$master getWidth] / 2}] \
    [expr {int($best + $fraction * ($root_y - $best)) - [$master getHeight] / 2}]
}
puts [format "cts: clk pin moved from y %.2f to %.2f um, level with the root at %.2f um, %d trunk repeaters on the line" \
  [ord::dbu_to_microns $old_y] [ord::dbu_to_microns $best] [ord::dbu_to_microns $root_y] $count]
detailed_placement

# Each gate's own tree had two buffer levels, a root buffer beside the gate and up to six
# buffers below it, so a gated flop sat three stages below the gate and about 95 ps after it. The
# gate drives the second level itself, and the drive rounds below size it for that load.
set collapsed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [$gated_net getITerms] [$inst findITerm GCLK]]
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {![string match BUF* [[$root getMaster] getName]]} {
    continue
  }
  set root_net [[$root findITerm Y] getNet]
  set children [lsearch -all -inline -not -exact [$root_net getITerms] [$root findITerm Y]]
  set buffers_only 1
  foreach iterm $children {
    set child [$iterm getInst]
    if {![string match BUF* [[$child getMaster] getName]] && ![string match clkload* [$child getName]]} {
      set buffers_only 0
    }
  }
  if {!$buffers_only || [llength $children] > 6} {
    continue
  }
  foreach iterm $children {
    $iterm disconnect
    $iterm connect $gated_net
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
  incr collapsed
}
puts "cts: $collapsed gates drive the second level of their trees"
estimate_parasitics -placement

# Drive strength. The tree builder sizes each buffer for its load alone, and the long branches of
# the upper levels and of the gates' tree reached their loads with 50 to 85 ps of slew at SS. A
# buffer then takes 45 to 52 ps in place of about 32, and these stages set the latest arrivals.
# Every clock buffer or clock gate whose loads see more than CLOCK_SLEW_GOAL of slew at SS takes
# the next size up, for up to four rounds. The SRAMs' own buffers keep their size: the SRAMs are
# clocked ahead of the flops, and once extracted they came out a further 10 ps ahead of the
# median flop (run signoff_l), so a faster SRAM buffer would only add to the skew.
proc db_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set next_size {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
}
set slew_goal $::env(CLOCK_SLEW_GOAL)
for {set round 0} {$round < 4} {incr round} {
  set resized {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {![dict exists $next_size [[$driver getMaster] getName]] || [string match sram_clock_buffer_* [$driver getName]]} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set slew [get_property [get_pins [db_pin_name $iterm]] slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $slew_goal} {
      lappend resized [list [$driver getName] [dict get $next_size [[$driver getMaster] getName]]]
    }
  }
  foreach item $resized {
    lassign $item name master
    replace_cell [get_cells $name] $master
  }
  puts [format "cts: drive round %d, %d clock buffers and gates over %.0f ps of slew upsized" $round [llength $resized] $slew_goal]
  if {![llength $resized]} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

