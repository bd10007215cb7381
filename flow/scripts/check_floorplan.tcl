# Floorplan and scan targets of the placed database
set results $::env(RESULTS)
set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$results/2_4_pdn.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$results/3_3_detail_place.odb"}]
set failures 0
set open_misses 0

# A miss that signoff/pending lists as floorplan_NAME stays open and does not stop the run.
set pending ""
if {[file exists $::env(PROJECT_DIR)/signoff/pending]} {
  set file [open $::env(PROJECT_DIR)/signoff/pending]
  set pending [read $file]
  close $file
}

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } elseif {[regexp -line "^floorplan_$name\\s" $::pending]} {
    puts "FAIL $name: $detail"
    puts "$name failed and is listed in signoff/pending"
    incr ::open_misses
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Utilization at the start, before placement adds buffers
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set start_block [[$start getChip] getBlock]
set dbu [[$start getTech] getDbUnitsPerMicron]
set used 0.0
foreach inst [$start_block getInsts] {
  set used [expr {$used + [area [$inst getMaster]]}]
}
set core [$start_block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 1.0}] \
  [format "%.2f%% of the core at the start, target %s%% within 1 point" $utilization $::env(CORE_UTILIZATION)]

read_db $placed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Outline
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - $::env(CORE_ASPECT)) <= 0.01 * $::env(CORE_ASPECT)}] \
  [format "die %.3f x %.3f um, %.3f:1" [microns [$die dx]] [microns [$die dy]] $ratio]

# Macros: orientation, count and placement status
set stack_rams {}
set output_rams {}
set macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend stack_rams $inst }
    fakeram_256x64 { lappend output_rams $inst }
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Upright pairs: as many R0 as MY, and no other orientation
proc paired {insts} {
  set orientations {}
  foreach inst $insts {
    dict incr orientations [$inst getOrient]
  }
  set upright [expr {[dict exists $orientations R0] ? [dict get $orientations R0] : 0}]
  set mirrored [expr {[dict exists $orientations MY] ? [dict get $orientations MY] : 0}]
  return [list [expr {$upright + $mirrored == [llength $insts] && abs($upright - $mirrored) <= 1}] $orientations]
}
lassign [paired $stack_rams] ok orientations
verdict stack_orientation $ok "stack SRAMs $orientations, pairs of R0 and MY"
lassign [paired $output_rams] ok orientations
verdict output_orientation [expr {$ok && [llength $output_rams] == 4}] \
  "[llength $output_rams] output SRAM halves $orientations, pairs of R0 and MY"
# BEAMS from the command line, else the top's default
if {[info exists ::env(BEAMS)] && $::env(BEAMS) ne ""} {
  set beams $::env(BEAMS)
} else {
  set file [open $::env(PROJECT_DIR)/rtl/bhc.sv]
  if {![regexp {parameter\s+int\s+BEAMS\s*=\s*(\d+)} [read $file] -> beams]} {
    error "check_floorplan: no BEAMS default in rtl/bhc.sv"
  }
  close $file
}
verdict stack_banks [expr {[llength $stack_rams] == ($beams + 1) / 2}] \
  "[llength $stack_rams] stack SRAMs for $beams beams"
set fixed 1
foreach inst $macros {
  if {![$inst isFixed]} {
    set fixed 0
  }
}
verdict macro_status $fixed "every macro is fixed"

# Pin access of every macro, from the router's own search
set access_file $::env(REPORTS)/3_4_macro_access.rpt
set listed 0
set without -1
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) (R0|MY|R180|MX|R90|R270|MXR90|MYR90): [0-9]+ connected pins$} $line -> name]} {
      incr listed
    }
    regexp {^pins without access: ([0-9]+)$} $line -> without
  }
  close $file
}
verdict macro_access [expr {$without == 0 && $listed == [llength $macros]}] \
  "$listed of [llength $macros] macros searched, [expr {$without < 0 ? "no result" : "$without pins without an access point"}]"

# Halos and keep-outs
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set intruders 0
set missing_halos 0
set boxes {}
foreach inst $macros {
  set halo_box [$inst getHalo]
  if {$halo_box eq "NULL" || [$halo_box xMin] < $halo || [$halo_box yMin] < $halo || [$halo_box xMax] < $halo || [$halo_box yMax] < $halo} {
    incr missing_halos
  }
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $boxes {
    lassign $keep_out left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      incr intruders
    }
  }
}
verdict halos [expr {$missing_halos == 0 && $intruders == 0}] \
  "$missing_halos macros without a $::env(MACRO_HALO) um halo, $intruders cells inside a halo"

# Pin sides by interface
set sides {
  {hit_* bottom} {box_* bottom} {node_* bottom}
  {rec_* top}
  {cfg_* left} {clk left} {reg_clk left} {rst_n left} {reg_rst_n left} {scan_* left}
}
set wrong {}
set hit_right 0
set stream_left [$die xMax]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK" && [$bterm getSigType] ne "RESET" && [$bterm getSigType] ne "SCAN"} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} {
    set side bottom
  } elseif {[$box yMax] >= [$die yMax]} {
    set side top
  } elseif {[$box xMin] <= [$die xMin]} {
    set side left
  } else {
    set side right
  }
  set expected ""
  foreach rule $sides {
    if {[string match [lindex $rule 0] $name]} {
      set expected [lindex $rule 1]
      break
    }
  }
  if {$side ne $expected} {
    lappend wrong "$name on $side"
  }
  if {[string match hit_* $name]} {
    set hit_right [expr {max($hit_right, [$box xMax])}]
  }
  if {[string match box_* $name] || [string match node_* $name]} {
    set stream_left [expr {min($stream_left, [$box xMin])}]
  }
}
verdict pin_sides [expr {![llength $wrong]}] "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
verdict pin_order [expr {$hit_right < $stream_left}] "hit_* west of box_* and node_* on the south edge"

# Layers: signals up to M7, nothing on M8 or M9
set top_routing [$tech findLayer M7]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_routing getRoutingLevel]} {
        lappend high "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" && [$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } elseif {$layer eq "NULL"} {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > [$top_routing getRoutingLevel]} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend high "[$net getName] routed before the check"
  }
}
lassign $::env(ROUTING_LAYERS) bottom_setting top_setting
verdict layers [expr {![llength $high] && [[$tech findLayer $top_setting] getRoutingLevel] <= [$top_routing getRoutingLevel]}] \
  "[llength $high] shapes above M7 [lrange [lsort -unique $high] 0 4], flow routes up to $top_setting"
set supply_layers {}
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr supply_layers [[$box getTechLayer] getName]
    }
  }
}
verdict supply_pins [expr {[dict keys $supply_layers] eq "M7"}] "supply pins on [dict keys $supply_layers]"

# Scan chains
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The scan inputs and the scan_out port that a net reaches through buffers and inverters
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set file [open $results/1_synth_synchronizers.txt]
set synchronizers [split [string trim [read $file]] \n]
close $file
set chained {}
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  set domains {}
  set flops 0
  set synchronizer_flops 0
  set ending ""
  while {$net ne "NULL" && $flops <= 100000} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] scan loads after $flops flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      set ending $load
      break
    }
    set inst [$load getInst]
    incr flops
    dict set chained [$inst getName] 1
    dict incr domains [clock_root [$inst findITerm CLK]]
    set name [string map {\\ ""} [$inst getName]]
    foreach scope $synchronizers {
      if {[string first "$scope." $name] == 0} {
        incr synchronizer_flops
      }
    }
    set net [[$inst findITerm QN] getNet]
  }
  verdict chain_$index [expr {$ending eq "scan_out\[$index\]" && $flops > 0 && [dict size $domains] == 1 && $synchronizer_flops == 0}] \
    "$flops flops to $ending, clocks [dict keys $domains], $synchronizer_flops synchronizer flops"
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
verdict chain_cover [expr {$loose == 0}] "$loose scan flops outside every chain"

if {$failures} {
  puts "check_floorplan: $failures failures, $open_misses more listed in signoff/pending"
  exit 1
}
if {$open_misses} {
  puts "check_floorplan: $open_misses failures, all listed in signoff/pending"
} else {
  puts "check_floorplan: all targets met"
}
