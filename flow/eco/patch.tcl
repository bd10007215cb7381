# Functional ECO: the new cones in the routed release 1.2 database, placed beside their logic
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
read_flavor_libraries
read_db $::env(BASE_RESULTS)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# The database keeps the brackets of bus names escaped.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc pin_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Start cells, their places and the nets that the edits unhook
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
set ::added {}
set ::registers {}
set ::unhooked {}

# Edits written by eco_cones.py
proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "patch: cannot create $name of $master"
  }
  lappend ::added $inst
}

set ::cut {}
proc eco_connect {inst pin net} {
  set net [find_net $net]
  [pin_of [find_inst $inst] $pin] connect $net
  if {![string match eco_net_* [$net getName]]} {
    dict set ::cut [$net getName] 1
  }
}

proc eco_tie {inst pin value name} {
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
  eco_cell $name $master
  set net [odb::dbNet_create $::block ${name}_net]
  [pin_of [find_inst $name] [expr {$value ? "H" : "L"}]] connect $net
  [pin_of [find_inst $inst] $pin] connect $net
}

proc eco_register {name peers} {
  lappend ::registers [list [find_inst $name] $peers]
}

set ::unhooked_pins {}
proc eco_rewire {inst pin net} {
  set iterm [pin_of [find_inst $inst] $pin]
  lappend ::unhooked_pins [list [[find_inst $inst] getName] $pin]
  lappend ::unhooked [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net]
}

source $::env(EDITS)
puts "patch: [llength $::added] cells added, [llength $::unhooked] register inputs moved to new cones"

# Dead logic: gates whose outputs reach nothing, from the unhooked nets backwards
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set swept {}
set work {}
foreach net $::unhooked {
  lappend work [$net getName]
}
while {[llength $work]} {
  set name [lindex $work end]
  set work [lrange $work 0 end-1]
  set net [$block findNet $name]
  if {$net eq "NULL" || [loads $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend work [[$iterm getNet] getName]
      }
    }
    lappend swept [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "patch: [llength $swept] dead cells swept"
set file [open $::env(RESULTS)/eco_swept.txt w]
foreach row $swept {
  puts $file [join $row " "]
}
close $file

# Nets whose wires go, so that the router connects their new pins
set ::touched {}
proc touch {net} {
  dict set ::touched [$net getName] 1
}
foreach inst $::added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [string equal [$iterm getSigType] SIGNAL]} {
      touch [$iterm getNet]
    }
  }
}
foreach net $::unhooked {
  if {[$block findNet [$net getName]] ne "NULL"} {
    touch $net
  }
}

# Fill comes out for the placement and goes back where no new cell stands.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "patch: [llength $fillers] fill cells taken out"

# Each new cell starts at the mean place of the cells that it connects to, over nets of a few
# pins, and new cells that see only new cells follow them.
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string equal [$iterm getSigType] SIGNAL] || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}

set placed_new {}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $::added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[$other isPlaced] || [dict exists $placed_new [$other getName]]} {
        lassign [$other getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      dict set placed_new [$inst getName] 1
    }
  }
}
if {[dict size $placed_new] != [llength $::added]} {
  error "patch: [expr {[llength $::added] - [dict size $placed_new]}] new cells have no placed neighbour"
}

# Legal places for the new cells alone, with every start cell fixed
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
foreach inst $::added {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] location status
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location} {
      error "patch: start cell $name moved"
    }
  }
}

# Clock and scan enable of each new register from the nearest flop on the same clock
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set ::new_flops {}
set ::scan_enable_peers {}
foreach item $::registers {
  lassign $item inst peers
  set best ""
  foreach name $peers {
    set peer [find_inst $name]
    if {$best eq "" || [distance $inst $peer] < [distance $inst $best]} {
      set best $peer
    }
  }
  set net [[pin_of $best CLK] getNet]
  [pin_of $inst CLK] connect $net
  touch $net
  lappend ::scan_enable_peers $best
  puts "patch: [$inst getName] clocked from [[[pin_of $best CLK] getNet] getName] beside [$best getName]"
  lappend ::new_flops $inst
}

# Scan enable of the new flops from a buffer of their own, on a net of the scan_en tree that feeds
# only buffers. A rerouted leaf net of that tree left flop SE pins under older wires without an
# access point (DRT-1231).
set net [[pin_of [lindex $::scan_enable_peers 0] SE] getNet]
while {1} {
  set flop_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr flop_loads
    }
  }
  if {!$flop_loads || [llength [$net getBTerms]]} {
    break
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "patch: no buffer drives [$net getName]"
  }
  set net [[pin_of [$driver getInst] A] getNet]
}
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_scan_enable]
set enable_net [odb::dbNet_create $block eco_scan_enable_net]
[pin_of $buffer A] connect $net
[pin_of $buffer Y] connect $enable_net
foreach inst $::new_flops {
  [pin_of $inst SE] connect $enable_net
}
set centre_x 0
set centre_y 0
foreach inst $::new_flops {
  lassign [$inst getLocation] x y
  incr centre_x $x
  incr centre_y $y
}
$buffer setLocation [expr {$centre_x / [llength $::new_flops]}] [expr {$centre_y / [llength $::new_flops]}]
$buffer setPlacementStatus PLACED
lappend ::added $buffer
touch $net
touch $enable_net
puts "patch: scan enable of the new flops from [$net getName]"

# The new flops join the chain of the nearest flop that hands its QN straight to the next
# flop's SI, between those two, nearest first.
set centre_x 0
set centre_y 0
foreach inst $::new_flops {
  lassign [$inst getLocation] x y
  incr centre_x $x
  incr centre_y $y
}
set centre [odb::dbInst_create $block [$db findMaster TAPCELL_ASAP7_75t_L] eco_centre]
$centre setLocation [expr {$centre_x / [llength $::new_flops]}] [expr {$centre_y / [llength $::new_flops]}]
set candidates {}
foreach item $::registers {
  foreach name [lindex $item 1] {
    dict set candidates $name 1
  }
}
set best ""
foreach name [dict keys $candidates] {
  set inst [find_inst $name]
  if {$best ne "" && [distance $inst $centre] >= [distance $best $centre]} {
    continue
  }
  foreach load [[[pin_of $inst QN] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "SI"} {
      set best $inst
      set next $load
    }
  }
}
odb::dbInst_destroy $centre

set order {}
set last $best
set left $::new_flops
while {[llength $left]} {
  set nearest [lindex $left 0]
  foreach inst $left {
    if {[distance $inst $last] < [distance $nearest $last]} {
      set nearest $inst
    }
  }
  lappend order $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  set last $nearest
}
# Every hop of the new stretch goes through a delay cell, since shift runs at 100 MHz and the
# resizer cannot buffer a net whose loads are held (RSZ-3009).
proc hop_buffer {name from to_iterm} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $::env(SCAN_HOP_CELL)] $name]
  $buffer setLocation {*}[[$to_iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  [pin_of $buffer A] connect $from
  [pin_of $buffer Y] connect $net
  $to_iterm disconnect
  $to_iterm connect $net
  lappend ::added $buffer
  touch $from
  touch $net
}

set hop [$next getNet]
set first [pin_of [lindex $order 0] SI]
$first connect $hop
hop_buffer eco_scan_in $hop $first
set index 0
foreach inst [lrange $order 1 end] previous [lrange $order 0 end-1] {
  set hop [[pin_of $previous QN] getNet]
  set input [pin_of $inst SI]
  $input connect $hop
  hop_buffer eco_scan_[incr index] $hop $input
}
hop_buffer eco_scan_out [[pin_of [lindex $order end] QN] getNet] $next
puts "patch: scan flops after [$best getName], before [[$next getInst] getName]: [join [lmap inst $order {$inst getName}] { }]"

# Timing repair on the patch: every start cell and every untouched net is held as it is.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage eco_1_patch_before_repair

# A start net that now also feeds new cells keeps them behind a buffer where its own loads have
# little setup slack, so that their load and wire do not slow its paths.
set isolated 0
foreach name [dict keys $::cut] {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]] || [string match clknet* $name]} {
    continue
  }
  set worst ""
  set moved {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[dict exists $start_cells [[$iterm getInst] getName]]} {
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    } else {
      lappend moved $pin
    }
  }
  if {$worst ne "" && [llength $moved] && $worst < $::env(ISOLATE_SLACK)} {
    incr isolated
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets $name] -load_pins $moved \
      -buffer_name eco_isolate_$isolated -net_name eco_isolate_net_$isolated \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "patch: eco_isolate_$isolated on [$net getName], [llength $moved] new loads, worst start slack $worst"
  }
}
puts "patch: $isolated start nets keep their new loads behind a buffer"

set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set new_names [lmap inst $::added {$inst getName}]
unset_dont_touch [get_cells $new_names]
# Only the nets that new cells drive are open to buffering, since OpenROAD stops on a net whose
# loads it may not move (RSZ-3006).
foreach inst $::added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      unset_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Hold on the patch's own endpoints: a delay cell in front of the pin, grown until the endpoint
# reaches the hold margin or its setup slack would fall below the setup margin
set ::delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set patch_ends {}
foreach inst $::added {
  dict set patch_ends [$inst getName] 1
}
foreach item $::unhooked_pins {
  dict set patch_ends [lindex $item 0] 1
}
set ends {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $::env(HOLD_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port]} {
    continue
  }
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $patch_ends [db_name $inst_name]] || [dict exists $patch_ends $inst_name]} {
    lappend ends [list $inst_name [get_property $pin lib_pin_name]]
  }
}
set delayed 0
foreach end $ends {
  lassign $end inst_name pin_name
  set iterm [pin_of [find_inst $inst_name] $pin_name]
  set name eco_hold_[incr delayed]
  set cell [odb::dbInst_create $block [$db findMaster [lindex $::delay_cells 0]] $name]
  $cell setLocation {*}[[$iterm getInst] getLocation]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  set from [$iterm getNet]
  [pin_of $cell A] connect $from
  $iterm disconnect
  $iterm connect $net
  [pin_of $cell Y] connect $net
  lappend ::added $cell
  estimate_parasitics -placement
  set pin [get_pins [db_name $inst_name]/$pin_name]
  foreach master [lrange $::delay_cells 1 end] {
    if {[get_property $pin slack_min] >= $::env(HOLD_MARGIN)} {
      break
    }
    set previous [[$cell getMaster] getName]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    estimate_parasitics -placement
    if {[get_property $pin slack_max] < $::env(SETUP_MARGIN)} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$previous] 0]
      break
    }
  }
  puts "patch: $name [[$cell getMaster] getName] before $inst_name/$pin_name, hold [get_property $pin slack_min] setup [get_property $pin slack_max]"
}
puts "patch: $delayed delay cells on the patch's hold endpoints"

# Repair cells are new cells too
set ::added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend ::added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [string equal [$iterm getSigType] SIGNAL]} {
        touch [$iterm getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] location status
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location} {
      error "patch: start cell $name moved"
    }
  }
}
estimate_parasitics -placement
report_stage eco_1_patch

# Fill goes back into every free site, as in the base's fill stage, which names a filler by its
# row and site, so that the fill away from the patch comes back under its old names. Keeping the
# old fill and filling only around the new cells left the sites of swept gates empty, and a row
# with a gap breaks the wells (n-wells without a tap, WELL.W.1). The patch and the base's swaps
# left RVT and SLVT cells, whose neighbours need fill of their flavor.
set before [llength [$block getInsts]]
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set old_names 0
foreach item $fillers {
  if {[$block findInst [lindex $item 0]] ne "NULL"} {
    incr old_names
  }
}
puts "patch: [expr {[llength [$block getInsts]] - $before}] fill cells placed, $old_names of the [llength $fillers] old names among them"

# Wires of every net with a new or lost pin
set destroyed 0
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "patch: [dict size $::touched] nets touched, wires taken off $destroyed"
set file [open $::env(RESULTS)/eco_touched_nets.txt w]
puts $file [join [lsort [dict keys $::touched]] \n]
close $file

set file [open $::env(RESULTS)/eco_added.txt w]
foreach inst $::added {
  puts $file [$inst getName]
}
close $file

global_connect
check_placement -verbose
write_db $::env(RESULTS)/eco_1_patch.odb
