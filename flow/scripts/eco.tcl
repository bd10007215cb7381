# Last setup and hold fixes on the routed database: the swaps that fix them
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl

# A cell changes only its threshold flavor here, so every wire stays as routed.
read_flavor_libraries
read_stage 5_3_fill
read_flavor_lefs

# The platform has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/6_1_eco.spef

# The port budgets count from the register whose clock arrives at the mean, and the constraints
# pick it when they are read. Read before the parasitics, they picked one 22 ps early and the
# input paths looked 22 ps better than at sign-off, so the parasitics come first, as at sign-off,
# and are read once more after the constraints, whose loads they must see.
read_spef -corner slow $::env(RESULTS)/6_1_eco.spef
read_spef -corner fast $::env(RESULTS)/6_1_eco.spef
set ::clock_tree_built 1
read_constraints
read_spef -corner slow $::env(RESULTS)/6_1_eco.spef
read_spef -corner fast $::env(RESULTS)/6_1_eco.spef
report_stage 6_1_eco_before

set ::swaps {}

# Worst slacks in ps, the unit of the constraints and of the margins
proc setup_wns {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
}

proc hold_wns {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
}

# Names of the cells that drive the data path of the worst path to an endpoint, from the
# endpoint backwards. A path found before a swap must not be read after it.
proc worst_path {end kind corner} {
  set pin [get_pins -quiet $end]
  if {$pin eq ""} {
    set pin [get_ports $end]
  }
  return [lindex [find_timing_paths -to $pin -path_delay $kind -corner $corner] 0]
}

proc path_cells {end kind corner} {
  set cells {}
  foreach point [get_property [worst_path $end $kind $corner] points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
      set cells [linsert $cells 0 [get_full_name [get_cells -of_objects $pin]]]
    }
  }
  return $cells
}

proc endpoint_slack {end kind corner} {
  return [get_property [worst_path $end $kind $corner] slack]
}

proc twin {cell flavor} {
  set master [get_property [get_property [get_cells $cell] liberty_cell] name]
  if {![regsub {_ASAP7_75t_L$} $master "_ASAP7_75t_$flavor" name]} {
    return ""
  }
  # Each corner has its own copy of the cell, and either one names the master.
  return [lindex [get_lib_cells -quiet */$name] 0]
}

proc swap {cell lib_cell} {
  set old [get_property [get_cells $cell] liberty_cell]
  replace_cell [get_cells $cell] $lib_cell
  return $old
}

proc failing_endpoints {kind corner margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay $kind -corner $corner -slack_max $margin \
      -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  return $ends
}

# Swaps cells of each failing endpoint's path to one flavor until the endpoint reaches its
# margin. A swap stays only while the other check's worst slack keeps at or above its own target,
# or where it stood if that was below the target.
proc fix {kind corner flavor other margin other_margin} {
  set floor [expr {min($other_margin, [$other])}]
  set ends [failing_endpoints $kind $corner $margin]
  puts "eco: [llength $ends] $kind endpoints below $margin ps at $corner"
  foreach end $ends {
    foreach cell [path_cells $end $kind $corner] {
      if {[endpoint_slack $end $kind $corner] >= $margin} {
        break
      }
      set lib_cell [twin $cell $flavor]
      if {$lib_cell eq ""} {
        continue
      }
      set old [swap $cell $lib_cell]
      if {[$other] < $floor} {
        swap $cell $old
        continue
      }
      lappend ::swaps [list $cell [get_name $old] [get_name $lib_cell] $kind]
    }
  }
}

# Hold: LVT to the slower RVT, up to the block's hold goal. On a scan hop from one flop's QN
# straight to the next flop's SI the only cell is the launching flop, and its RVT twin is about
# 9 ps slower from clock to QN at the fast corner. Setup: LVT to SLVT, up to the setup margin of
# the repair stages. With a setup target of 0 ps this stage ended at 0.0 ps and sign-off read
# -1.9 ps on the same paths, because its extraction and delay calculation differ from ours by a
# few ps.
fix min fast R setup_wns $::env(HOLD_GOAL) $::env(SETUP_MARGIN)
fix max slow SL hold_wns $::env(SETUP_MARGIN) $::env(HOLD_GOAL)

# The swaps are applied to the routed database in a session of its own, because the
# extraction here drops the router's patches from the wires in memory.
set file [open $::env(RESULTS)/6_1_eco_swaps.txt w]
foreach row $::swaps {
  puts $file [join $row " "]
}
close $file
puts "eco: [llength $::swaps] cells swapped"
report_stage 6_1_eco
