# Hold repair puts its delay on the first driver of a failing path whose loads fail, which on an
# input port is the trunk that every branch shares. A port that reaches both registers clocked
# before the mean (setup-critical) and registers clocked after it (in need of hold delay) then
# carries the delay on its setup-critical branches too. These are the nets of every path from an
# input port with less setup slack at the slow corner than the threshold in ps; hold repair is
# kept off them, so that it buffers only the branches past them.
proc input_setup_nets {threshold} {
  set nets {}
  foreach port [all_inputs -no_clocks] {
    foreach path [find_timing_paths -from $port -path_delay max -corner slow -slack_max $threshold \
        -group_path_count 100000 -endpoint_path_count 1] {
      if {$path eq "NULL"} {
        continue
      }
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$pin eq "NULL"} {
          continue
        }
        # The net of an input port has the port's name.
        if {[$pin is_top_level_port]} {
          set net [get_nets -quiet [get_full_name $pin]]
        } elseif {[get_property $pin direction] eq "output"} {
          set net [get_nets -quiet -of_objects $pin]
        } else {
          continue
        }
        if {$net ne "" && $net ne "NULL"} {
          dict set nets [get_full_name $net] $net
        }
      }
    }
  }
  return [dict values $nets]
}

# Hold repair at the margin, with the setup-critical input nets held out
proc repair_hold {} {
  set nets [input_setup_nets $::env(INPUT_SETUP_GUARD)]
  puts "repair_hold: [llength $nets] nets on input paths with less than $::env(INPUT_SETUP_GUARD) ps of setup slack held out"
  if {[llength $nets]} {
    set_dont_touch $nets
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30 -verbose
  if {[llength $nets]} {
    unset_dont_touch $nets
  }
}
