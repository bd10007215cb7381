# Arrivals of clk at SS and the tree stages of its latest flops, for reading a clock tree
#
#   DATABASE=build/eco/flow/results/4_1_cts.odb [SPEF=...] [ESTIMATE=placement] \
#     openroad -no_splash -exit scripts/clock_paths.tcl
#
# Without SPEF the parasitics are estimated from global routing, or from placement with
# ESTIMATE=placement, with clock wires on M5 as in the flow's stages. The derates are taken off,
# as in scripts/clock_tree.tcl, so the figures are the tree's own delays. It prints quantiles of
# the arrival over every register and SRAM clock pin of clk, the same for the pins behind a
# balancing delay (clock_delay_*) and for the rest, and then the stages above the latest pin of
# four branches (the stage above the leaf): for each stage its input arrival and slew, its cell
# delay and the wire delay to the next stage.

set project [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach flavor {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib*]
    if {![llength $files]} {
      error "clock_paths: no $group $flavor Liberty at SS"
    }
    read_liberty [lindex [lsort $files] 0]
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach name [dict keys $macros] {
  read_liberty $platform/lib/NLDM/$name.lib
}
set ::clock_tree_built 1
read_sdc $project/constraints/bhc_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "clock_paths: parasitics read from $::env(SPEF)"
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "placement"} {
  estimate_parasitics -placement
  puts "clock_paths: parasitics estimated from placement"
} else {
  estimate_parasitics -global_routing
  puts "clock_paths: parasitics estimated from global routing"
}
unset_timing_derate

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The clock input of a tree instance
proc clock_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# The tree stages above a clock pin, nearest first
proc stages {pin} {
  set lines {}
  set delayed 0
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match clock_delay_* [$inst getName]]} {
      set delayed 1
    }
    set output [get_property [get_pins [pin_name $driver]] arrival_max_rise]
    set sink [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    set input [clock_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set arrival [get_property [get_pins [pin_name $input]] arrival_max_rise]
    set slew [get_property [get_pins [pin_name $input]] slew_max]
    lassign [$inst getLocation] x y
    lappend lines [format "    %-48s %-20s (%5.1f, %4.1f) fanout %2d  in %5.1f ps, slew %4.1f  cell %4.1f  wire %4.1f" \
      [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [expr {[$net getITermCount] - 1}] $arrival $slew [expr {$output - $arrival}] [expr {$sink - $output}]]
    set iterm $input
  }
  return [list $delayed $lines]
}

proc quantiles {name values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    puts "clock_paths: $name: none"
    return
  }
  set text [format "clock_paths: %s, %d pins:" $name $count]
  foreach q {0.0 0.01 0.5 0.9 0.98 0.99} {
    append text [format " q%s %.1f" $q [lindex $values [expr {int($q * ($count - 1))}]]]
  }
  puts [format "%s max %.1f ps" $text [lindex $values end]]
}

set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock_paths: no arrival at [get_full_name $pin]"
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -decreasing -index 0 $arrivals]
set delayed_values {}
set other_values {}
set paths {}
foreach item $arrivals {
  lassign $item arrival pin
  lassign [stages $pin] delayed lines
  if {$delayed} {
    lappend delayed_values $arrival
  } else {
    lappend other_values $arrival
  }
  lappend paths [list $arrival $pin $lines]
}
quantiles "all clock pins" [lmap item $arrivals {lindex $item 0}]
quantiles "behind a balancing delay" $delayed_values
quantiles "behind none" $other_values

set shown {}
foreach path $paths {
  lassign $path arrival pin lines
  set branch [lindex [lindex $lines 1] 0]
  if {[dict exists $shown $branch]} {
    continue
  }
  dict set shown $branch 1
  puts [format "clock_paths: %.1f ps at %s" $arrival $pin]
  puts [join $lines "\n"]
  if {[dict size $shown] == 4} {
    break
  }
}
