# Last setup and hold repairs on the routed database, with extracted parasitics
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
read_stage 5_3_fill
set ::clock_tree_built 1
read_constraints

# The platform has one set of extraction rules, which serves both corners.
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS)/$name.spef
  read_spef -corner slow $::env(RESULTS)/$name.spef
  read_spef -corner fast $::env(RESULTS)/$name.spef
}

extract 6_1_eco_before
report_stage 6_1_eco_before

set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
set hold_slack [sta::worst_slack_scene [sta::find_scene fast] min]
if {$setup_slack < 0 || $hold_slack < 0} {
  set block [ord::get_db_block]

  # Pins and places of every net, to find the nets that the repair touches
  proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set terms {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
      }
      dict set pins [$net getName] [lsort $terms]
    }
    return $pins
  }

  lassign $::env(ROUTING_LAYERS) bottom top
  set_routing_layers -signal $bottom-$top -clock M4-$top
  remove_fillers
  set before [net_pins $block]
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30 -verbose

  # Only new and resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  set changed_cells {}
  dict for {net terms} [net_pins $block] {
    if {![dict exists $before $net] || [dict get $before $net] ne $terms} {
      foreach term $terms {
        dict set changed_cells [lindex $term 0] 1
      }
    }
  }
  foreach inst $locked {
    if {![dict exists $changed_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Wires of every net whose pins changed or moved are routed again.
  set rerouted 0
  dict for {net terms} [net_pins $block] {
    if {![dict exists $before $net] || [dict get $before $net] ne $terms} {
      set wire [[$block findNet $net] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "eco: $rerouted nets routed again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/6_1_eco_congestion.rpt

  set drc_report $::env(REPORTS)/6_1_eco_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  if {$markers} {
    write_db $::env(RESULTS)/6_1_eco_markers.odb
    error "eco: $markers markers in $drc_report"
  }

  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  check_placement -verbose
  check_supplies
  check_antennas -report_file $::env(REPORTS)/6_1_eco_antenna.rpt

  extract 6_1_eco
  report_stage 6_1_eco
}

write_db $::env(RESULTS)/6_final.odb
