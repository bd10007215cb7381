# Scan chains stitched by location, one clock domain each
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
read_stage 3_1_global_place

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# The clock port behind a clock pin, through buffers, inverters and clock gates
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

# Scan flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
if {[dict exists $domains ""]} {
  error "scan_stitch: [llength [dict get $domains {}]] scan flops have no clock port behind them"
}

# The largest domain takes the first chains and every other domain one chain at the end,
# in the order of the clock names. The SDC times scan_in and scan_out by this order.
set names [lsort [dict keys $domains]]
set largest [lindex $names 0]
foreach name $names {
  if {[llength [dict get $domains $name]] > [llength [dict get $domains $largest]]} {
    set largest $name
  }
}
set small [lsearch -all -inline -not -exact $names $largest]
set largest_chains [expr {$chains - [llength $small]}]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the flops into stripes across the long axis and orders each stripe in a serpentine
# of bands along the short axis.
proc stripes {flops count} {
  set sorted [lsort -integer -command {apply {{a b} {
    expr {[lindex [location $a] 0] - [lindex [location $b] 0]}
  }}} $flops]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set band [ord::microns_to_dbu 5.0]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    set stripe [lrange $sorted [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    set keyed {}
    foreach inst $stripe {
      lassign [location $inst] x y
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
    lappend result $ordered
  }
  return $result
}
set plan {}
foreach stripe [stripes [dict get $domains $largest] $largest_chains] {
  lappend plan [list $largest $stripe]
}
foreach name $small {
  lappend plan [list $name [lindex [stripes [dict get $domains $name] 1] 0]]
}

# Stitching. SDFH has only QN, so every flop inverts the shifted data.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach chain $plan {
  lassign $chain domain flops

  # A buffer at the scan input port, placed at the pin until detailed placement
  set port [$block findBTerm "scan_in\[$index\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED

  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The output port is tied low through buffers: the first of them, or else the port, takes the last flop.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  set first_input ""
  while {[$tied getFirstOutput] ne "NULL" && [string match BUF* [[[[$tied getFirstOutput] getInst] getMaster] getName]]} {
    set first_input [[[$tied getFirstOutput] getInst] findITerm A]
    set tied [$first_input getNet]
  }
  if {$first_input ne ""} {
    $first_input disconnect
    $first_input connect $net
  } else {
    $port disconnect
    $port connect $net
  }
  puts "scan_stitch: chain $index on $domain, [llength $flops] flops"
  incr index
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

write_stage 3_2_scan_stitch
