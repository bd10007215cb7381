# Clock trees of clk and reg_clk
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
read_stage 3_3_detail_place
read_constraints

# The tree is routed on M5 and above, where a wire has a third of the platform's clock resistance.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, clocked well before the flops. The SRAM clock
# pins are taken off the clock here, and each SRAM gets a leaf buffer of the register tree once it
# is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[string match *clk [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      dict lappend sram_clocks $inst $pin
      set sram_root [$pin getNet]
      $pin disconnect
    }
  }
}

# A clock gate of many flops had three buffer levels below it and 95 to 140 ps of latency,
# against 60 ps below a gate of 32 flops, and the tree builder balanced the two only by
# delay buffers on every other branch. Each gate is therefore split by location into
# copies of at most CLOCK_GATE_FLOPS flops, and every gate stands at the middle of its flops.
# A gate of fewer flops is split too when they spread over more than CLOCK_GATE_SPAN of half
# perimeter. At BEAMS = 8 the latest flops behind no delay buffer were those of the slots' start
# gates, 42 flops over 120 um, whose own tree had a 54 um branch.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_by_location {pins limit {span -1}} {
  set points {}
  foreach pin $pins {
    lappend points [concat [pin_center $pin] [list $pin]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $pins] <= $limit && ($span < 0 || $extent <= $span || [llength $pins] < 16)} {
    return [list $pins]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 $half-1] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]]
}

set gate_limit $::env(CLOCK_GATE_FLOPS)
set gate_span [ord::microns_to_dbu $::env(CLOCK_GATE_SPAN)]
set test_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set gate_copies 0
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} {
    continue
  }
  set index 0
  set family {}
  foreach group [split_by_location $pins $gate_limit $gate_span] {
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
      foreach term {CLK ENA SE} {
        [$gate findITerm $term] connect [[$inst findITerm $term] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach pin $group {
        $pin disconnect
        $pin connect $net
      }
      incr gate_copies
    }
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [pin_center $pin] x y
      incr sum_x $x
      incr sum_y $y
    }
    set master [$gate getMaster]
    $gate setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] \
      [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    lappend family $gate
    incr gates_moved
    incr index
  }

  # The copies would add up to 17 loads each to the scan enable's buffered nets, which timing
  # repair left at 0.69 ns of slew. A gate and its copies share a buffer of their own.
  if {[llength $family] > 1} {
    set sum_x 0
    set sum_y 0
    foreach gate $family {
      lassign [$gate getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $test_buffer_master "[$inst getName]_test_buffer"]
    set net [odb::dbNet_create $block "[$inst getName]_test_enable"]
    [$buffer findITerm A] connect [[$inst findITerm SE] getNet]
    [$buffer findITerm Y] connect $net
    foreach gate $family {
      set pin [$gate findITerm SE]
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $family]}] [expr {$sum_y / [llength $family]}]
    $buffer setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
puts "cts: $gate_copies clock gate copies, $gates_moved gates at the middle of their flops"

# The clock gates form a tree of their own. With the builder's own clustering, its leaves
# spanned up to 130 um of the die and the gates' clock pins saw 100 ps of slew, so they are
# clustered by six within 30 um.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -macro_clustering_size 6 -macro_clustering_max_diameter 30 \
  -repair_clock_nets

# The tree builder matched the separate tree of the free flops to the gates' tree with a chain
# of delay buffers at its root, about 90 ps, which set the insertion delay of the whole clock.
# The chain is taken out, and the latency is balanced below instead (further down).
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr bypassed
}
puts "cts: $bypassed delay buffers of the tree builder taken out"

# The tree builder leaves many leaf buffers of the gated trees, and of the tree of the clock
# gates, 30 to 60 um from their sinks, which gave clock pins 80 to 100 ps of slew. Each leaf
# buffer, with the dummy loads on its net, is moved to the middle of its sinks, so that the
# long wire is driven by the level above, which has few loads.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      lappend loads $inst
      continue
    }
    if {![[$inst getMaster] isSequential]} {
      set sinks 0
      break
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {!$sinks} {
    continue
  }
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) < [ord::microns_to_dbu 15]} {
    continue
  }
  foreach inst [concat $driver $loads] {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  }
  incr moved
}
puts "cts: $moved leaf buffers moved to their sinks"

# Tree buffers that drive many buffers of the level below over a wide area are split, each copy
# taking the buffers on its side, so that no level drives more than six buffers.
set split_drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set loads {}
  set all_buffers 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      continue
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      set all_buffers 0
      break
    }
    lappend loads $iterm
  }
  if {!$all_buffers || [llength $loads] <= 6} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  lassign [$driver getLocation] driver_x driver_y
  set index 0
  foreach group [split_by_location $loads 6] {
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [pin_center $pin] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {($driver_x + $sum_x / [llength $group]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $group]) / 2}]
    if {$index == 0} {
      set copy $driver
    } else {
      set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_copy$index"]
      [$copy findITerm A] connect $input_net
      set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach pin $group {
        $pin disconnect
        $pin connect $copy_net
      }
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  incr split_drivers
}
global_connect
puts "cts: $split_drivers tree buffers split"

# The leaf nets of the tree below a clock net: those that drive flops
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM on a buffer of its own at its clock pins, driven from one level above the nearest leaf
# buffer. The SRAM's clock pin and wire load that buffer more than a flop cluster does, and the
# SRAM needs 50 ps of hold on its inputs, so it is clocked a little ahead of the flops.
set index 0
dict for {inst pins} $sram_clocks {
  lassign [center [lindex $pins 0]] x y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $sram_root] {
    if {[$leaf getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [center [$leaf getFirstOutput]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  if {[$parent getFirstOutput] ne "NULL"} {
    set parent [[[[$parent getFirstOutput] getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  # Beside the SRAM's clock pin, outside its halo
  set macro [$inst getBBox]
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set x [expr {[$macro xMin] - $halo - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$macro xMax] + $halo}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s on %s" [$inst getName] [[$leaf_buffer getMaster] getName] [$parent getName]]
  incr index
}

# Scan chains reordered by clock leaf. Stitched by location before the tree, most neighbours in a
# chain hung on different leaves and needed a hold buffer each (6,651 of 7,172 hold buffers). Each
# chain keeps its flops and visits them leaf by leaf, nearest leaf first, so that only the steps
# between leaves see the skew of the tree.
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list [$iterm getInst] {}]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
    if {$found ne ""} {
      lassign $found flop buffers
      return [list $flop [concat [list $inst] $buffers]]
    }
  }
  return ""
}

# The flops of a chain in order, its last net and the buffers that repair put inside it
proc chain_flops {index} {
  set net [[[[ord::get_db_block] findInst scan_in_buffer_$index] findITerm Y] getNet]
  set flops {}
  set buffers {}
  while {1} {
    set found [scan_successor $net 4]
    if {$found eq ""} {
      return [list $flops $net $buffers]
    }
    lassign $found next inside
    lappend flops $next
    lappend buffers {*}$inside
    set net [[$next findITerm QN] getNet]
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest {point items} {
  set best 0
  set best_distance -1
  set index 0
  foreach item $items {
    set d [distance $point [lindex $item 0]]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return $best
}

# The logic source of a net: its driver through buffers, or its port
proc logic_source {net} {
  global source_of
  set key [$net getId]
  if {[info exists source_of($key)]} {
    return $source_of($key)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    set result [expr {[llength $ports] ? "port [lindex $ports 0]" : "undriven"}]
  } else {
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set result [logic_source [[$inst findITerm A] getNet]]
    } else {
      set result "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  set source_of($key) $result
  return $result
}

# What every logic input and output port reads, outside the scan path: the inputs of cells other
# than buffers, but for the scan inputs, and the ports other than scan_out. A reordering may change
# only the scan path, and this is compared before and after it.
proc functional_sources {} {
  global source_of
  array unset source_of
  set block [ord::get_db_block]
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" [logic_source $net]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [string match "scan_out*" [$bterm getName]]} {
      continue
    }
    dict set sources "port [$bterm getName]" [logic_source $net]
  }
  return $sources
}
set sources_before [functional_sources]

set hops_before 0
set hops_after 0
set chained 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  lassign [chain_flops $index] flops last_net inside_buffers
  incr chained [llength $flops]
  set leaves {}
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
    dict lappend leaves $leaf [list [pin_center [$inst findITerm CLK]] $inst]
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0 0]
      incr sum_y [lindex $member 0 1]
    }
    lappend groups [list [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]] $members]
  }

  set buffer [[ord::get_db_block] findInst scan_in_buffer_$index]
  set point [$buffer getLocation]
  set order {}
  while {[llength $groups]} {
    set pick [nearest $point $groups]
    set members [lindex $groups $pick 1]
    set groups [lreplace $groups $pick $pick]
    while {[llength $members]} {
      set next [nearest $point $members]
      lassign [lindex $members $next] point inst
      lappend order $inst
      set members [lreplace $members $next $next]
    }
    incr hops_after
  }

  # The scan output's buffers, or the port, move from the old last flop to the new one, up to the
  # first net that also feeds logic: a buffer that drives logic stays on the old flop.
  set port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set sink $port
  set net [$port getNet]
  set shared 0
  while {$net ne $last_net} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      set shared 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "cts: no buffer path from scan_out\[$index\] back to its chain"
    }
    if {!$shared} {
      set sink [[$driver getInst] findITerm A]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set net [[$buffer findITerm Y] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $sink disconnect
  $sink connect $net

  # The buffers that fed only the old scan path go, last first. A buffer that also drives logic
  # stays where it is.
  set removed 1
  while {$removed} {
    set removed 0
    set kept {}
    foreach inst $inside_buffers {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        set removed 1
      } else {
        lappend kept $inst
      }
    }
    set inside_buffers $kept
  }
}

# Every logic input and output port must read what it read before the reordering.
set sources_after [functional_sources]
set changed 0
dict for {pin source} $sources_before {
  if {![dict exists $sources_after $pin] || [dict get $sources_after $pin] ne $source} {
    incr changed
    if {$changed <= 10} {
      puts "cts: $pin read $source before the scan reordering and [expr {[dict exists $sources_after $pin] ? [dict get $sources_after $pin] : {nothing}}] after"
    }
  }
}
if {$changed || [dict size $sources_after] != [dict size $sources_before]} {
  error "cts: the scan reordering changed what $changed logic pins read ([dict size $sources_before] pins before, [dict size $sources_after] after)"
}
puts "cts: [dict size $sources_after] logic pins read the same sources after the scan reordering"

set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
if {$chained != $scan_flops} {
  error "cts: $chained flops found in the chains, against $scan_flops scan flops"
}
puts "cts: scan steps between clock leaves, $hops_before before and $hops_after after reordering"

detailed_placement
check_placement -verbose
check_supplies

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set revision $::env(CLOCK_TREE_REVISION)
if {$revision >= 2} {
  source $::env(PROJECT_DIR)/flow/scripts/cts_drive.tcl
}

# Latency balancing. The tree builder balances the latency below the gates and down the tree of
# the free flops only coarsely. Each clock gate, and each leaf buffer of free flops, whose flops
# arrive more than 16 ps before the 98th percentile of clk at SS (taken once, before the first
# round) gets one more buffer at its clock input, in rounds (further down). The SRAMs are held 10 ps
# ahead of the flops, for the 50 ps of hold on their inputs. At 25 ps here they came out 40 ps
# ahead once extracted, which alone took the skew over 60 ps.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
# The clock gate above a flop within three buffer levels, or else its leaf buffer
proc clock_group {iterm} {
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  set inst $leaf
  for {set level 0} {$level < 4} {incr level} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      break
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
  }
  return $leaf
}

# The instances above a tree instance, up to the clock port
proc upstream {inst} {
  set chain {}
  while {1} {
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      return $chain
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
    lappend chain $inst
  }
}

# Groups nest: a buffer that drives flops may also drive the leaf buffers of other groups, and a
# delay at its input delays those too. Once a leaf had been delayed, three more delays at the
# buffer above took its flops 50 ps past the target. From CLOCK_TREE_REVISION = 2 on, a group is
# therefore judged by the latest mean at or below it, is not delayed in a round in which a group
# above it is, and takes up to eight rounds. Release 1.2 judges each group alone, for up to six.
set nested [expr {$revision >= 2}]
set delayed 0
set settled {}
set last_round {}
for {set round 0} {$round < ($nested ? 8 : 6)} {incr round} {
  set groups {}
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend groups [[[$iterm getNet] getFirstOutput] getInst] [expr {$arrival + 10.0}]
      continue
    }
    lappend arrivals $arrival
    set group [clock_group $iterm]
    dict lappend groups $group $arrival
  }
  if {$round == 0} {
    set sorted [lsort -real $arrivals]
    set target [lindex $sorted [expr {int(0.98 * [llength $sorted])}]]
  }
  set means {}
  set peaks {}
  dict for {group values} $groups {
    dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set peaks $group [tcl::mathfunc::max {*}$values]
  }
  set reach $means
  set peak_reach $peaks
  set above {}
  dict for {group values} $groups {
    set ancestors {}
    foreach inst [expr {$nested ? [upstream $group] : {}}] {
      if {[dict exists $groups $inst]} {
        lappend ancestors $inst
        if {[dict get $means $group] > [dict get $reach $inst]} {
          dict set reach $inst [dict get $means $group]
        }
        if {[dict get $peaks $group] > [dict get $peak_reach $inst]} {
          dict set peak_reach $inst [dict get $peaks $group]
        }
      }
    }
    dict set above $group $ancestors
  }
  set order [lmap group [dict keys $groups] {list $group [llength [dict get $above $group]]}]
  if {$nested} {
    set order [lsort -integer -index 1 $order]
  }
  set count 0
  set undone 0
  set this_round {}
  foreach item $order {
    set group [lindex $item 0]
    set latest [dict get $reach $group]

    # One buffer adds about 30 ps, so a group only 17 ps short of the target overshot it by 13 ps,
    # and such groups set the insertion delay. A buffer that takes its group more than 4 ps past
    # the target is taken out again, and the group keeps its place. Judged by the mean of each
    # group, the delayed flops of the patched RTL ended 7 ps past the flops that no delay
    # reaches, which end up to 2 ps past the target. From CLOCK_TREE_REVISION = 2 on, a buffer
    # that takes any flop of its group, or of a group below it, more than 6 ps past the target is
    # taken out.
    set overshoot [expr {$nested ? [dict get $peak_reach $group] - $target - 6.0 : [dict get $means $group] - $target - 4.0}]
    if {[dict exists $last_round $group] && $overshoot > 0.0} {
      lassign [dict get $last_round $group] kind buffer net pins upper_net owner
      foreach pin $pins {
        $pin disconnect
        $pin connect $upper_net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      dict set settled $owner 1
      incr undone
      continue
    }
    if {[dict exists $settled $group]} {
      continue
    }
    set blocked 0
    foreach ancestor [dict get $above $group] {
      if {[dict exists $this_round $ancestor]} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    set upper_net ""
    if {$target - $latest > 16.0} {
      # The whole group and every group below it: a delay at the group's clock input
      set input [$group findITerm [expr {[string match ICG* [[$group getMaster] getName]] ? "CLK" : "A"}]]
      set upper_net [$input getNet]
      set pins [list $input]
      set kind input
    } elseif {$nested && $target - [dict get $means $group] > 16.0 && [string match BUF* [[$group getMaster] getName]]
              && ![string match sram_clock_buffer_* [$group getName]]} {
      # A buffer of the register tree that drives flops and the leaf buffers of later groups: a
      # delay for its own flops alone. The earliest flop of clk at BEAMS = 8 sat on such a buffer,
      # 45 ps before the target.
      set upper_net [[$group findITerm Y] getNet]
      set pins {}
      foreach iterm [$upper_net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isSequential]} {
          lappend pins $iterm
        }
      }
      set kind below
    }
    if {$upper_net eq "" || ![llength $pins]} {
      continue
    }
    set buffer [odb::dbInst_create $block $delay_master "clock_delay_$delayed"]
    set net [odb::dbNet_create $block "clock_delay_net_$delayed"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upper_net
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    lassign [$group getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    # Next round, the flops of a delay below their buffer count as the delay's own group.
    dict set this_round [expr {$kind eq "input" ? $group : $buffer}] [list $kind $buffer $net $pins $upper_net $group]
    incr delayed
    incr count
  }
  set last_round $this_round
  puts [format "cts: delay round %d, target %.1f ps, %d clock inputs delayed, %d delays taken out" $round $target $count $undone]
  if {!$count && !$undone} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

write_stage 4_1_cts
report_stage 4_1_cts
report_clock_skew >> $::env(REPORTS)/4_1_cts.rpt
report_clock_latency >> $::env(REPORTS)/4_1_cts.rpt

# Clock arrival of the port registers against the mean of their clock, at each corner
set report [open $::env(REPORTS)/4_1_port_registers.rpt w]
foreach {clock patterns} {clk {box_* hit_* node_* rec_*} reg_clk {cfg_*}} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [get_full_name $pin] $corners
  }
  set registers {}
  foreach path [find_timing_paths -from [get_ports -filter "direction == input" $patterns] \
      -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    lappend registers [file dirname [get_full_name [get_property $path endpoint]]]
  }
  foreach path [find_timing_paths -to [get_ports -filter "direction == output" $patterns] \
      -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    lappend registers [file dirname [get_full_name [get_property $path startpoint]]]
  }
  dict for {corner mean} $means {
    set worst 0.0
    set count 0
    # Flops clock on CLK, the SRAMs on clk
    foreach register [lsort -unique $registers] {
      foreach pin {CLK clk} {
        if {[dict exists $arrivals $register/$pin $corner]} {
          incr count
          set worst [expr {max($worst, abs([dict get $arrivals $register/$pin $corner] - $mean))}]
        }
      }
    }
    puts $report [format "%s %s: mean %.1f ps, %d port registers, furthest %.1f ps from the mean" \
      $clock $corner [expr {$mean * 1e12}] $count [expr {$worst * 1e12}]]
  }
}
close $report
