# Clock insertion delay, skew and clock-path slew at one corner and mode

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set measure $::env(MEASURE)
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS clock_tree: $text"
  } else {
    puts "FAIL clock_tree: $text"
    incr ::failures
  }
}

# Our own targets, at SS. The signoff tool's notes on ASAP7 ('signoff help closing')
# saw about 300 ps of insertion in LVT at 52,000 cells with a BUFx12 tree on M5. Our
# 45,000 cells lie on 290 x 72 um with the clock pins on the west edge, so the trunk
# runs almost the whole 290 um, and we allow 350 ps. A 300 ps tree with a 20% spread
# between branches gives 60 ps of skew on clk, under 6% of its 1,066 ps period.
# reg_clk runs at 4 ns and reaches only the register block and its chain near the
# west edge, so 100 ps costs it no timing.
set insertion_limit {clk 350 reg_clk 350}
set skew_limit {clk 60 reg_clk 100}

# Libraries of every threshold flavor, so that each cell in the database is timed
source $platform/liberty_suppressions.tcl
foreach flavor {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]
    if {![llength $files]} {
      error "no $group $flavor Liberty at $corner"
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
# The SRAMs have only a typical view, which serves every corner.
foreach name [dict keys $macros] {
  read_liberty $platform/lib/NLDM/$name.lib
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match TAPCELL* [$master getName]] \
      && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]
      && [get_lib_cells -quiet */[$master getName]] eq ""} {
    error "no Liberty cell for [$master getName]"
  }
}

# The SDC comes first, because loads set after read_spef are timed wrongly.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set mode [file rootname [file tail $::env(SDC)]]

# Parasitics
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set file [open $::env(SPEF)]
  set divider /
  while {[gets $file line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $file
  sta::set_path_divider $divider
  read_spef $::env(SPEF)
  sta::set_path_divider /
  set parasitics "read from $::env(SPEF)"
} elseif {[llength [lsearch -all -not [lmap net [$block getNets] {$net getWire}] NULL]]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted from the routed database"
} elseif {[llength [lsearch -all -not [lmap net [$block getNets] {llength [$net getGuides]}] 0]]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

puts "clock_tree: $corner, $mode, parasitics $parasitics"

# The derates belong to the timing sign-off. The tree is judged on its own delays.
unset_timing_derate

# Insertion delay and skew over the register and SRAM clock pins
if {$measure in {latency both}} {
  report_clock_latency
  foreach clock {clk reg_clk} {
    set sinks [all_registers -clock $clock -clock_pins]
    foreach pin [get_pins -of [get_cells -filter is_memory]] {
      if {[get_property $pin is_clock] && $clock in [lmap item [get_property $pin clocks] {get_full_name $item}]
          && $pin ni $sinks} {
        lappend sinks $pin
      }
    }
    if {![llength $sinks]} {
      verdict 0 "$clock at $corner: no clock pins found"
      continue
    }

    # Every register and SRAM takes the rising edge. The targets lie below half of
    # each period, so a rise that came through an inversion fails them too.
    set latencies {}
    set latest ""
    set earliest ""
    set unread 0
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || $arrival < 0} {
        incr unread
        continue
      }
      lappend latencies $arrival
      if {$latest eq "" || $arrival > [get_property $latest arrival_max_rise]} {
        set latest $pin
      }
      if {$earliest eq "" || $arrival < [get_property $earliest arrival_max_rise]} {
        set earliest $pin
      }
    }
    if {$unread} {
      verdict 0 "$clock at $corner: no clock arrival at $unread of [llength $sinks] clock pins"
    }
    if {![llength $latencies]} {
      continue
    }
    set minimum [tcl::mathfunc::min {*}$latencies]
    set maximum [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew [expr {$maximum - $minimum}]
    set text [format "%s at %s: %d sinks, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps (earliest %s, latest %s)" \
      $clock $corner [llength $latencies] $minimum $mean $maximum $skew [get_full_name $earliest] [get_full_name $latest]]
    if {$corner eq "SS"} {
      set ok [expr {$maximum <= [dict get $insertion_limit $clock] && $skew <= [dict get $skew_limit $clock]}]
      verdict $ok "$text, targets [dict get $insertion_limit $clock] and [dict get $skew_limit $clock] ps"
    } else {
      verdict 1 "$text, targets apply at SS"
    }
  }
}

# Clock-path slew against the SDC's own limit, at every pin of the tree
if {$measure in {slew both}} {
  set file [open $::env(SDC)]
  set limits [regexp -all -inline -line {^\s*set_max_transition\s+.*-clock_path.*$} [read $file]]
  close $file
  if {![llength $limits]} {
    verdict 1 "$mode: no clock-path slew limit in the SDC"
  } else {
    set limit ""
    foreach line $limits {
      if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
        verdict 0 "$mode: unread slew limit: $line"
        continue
      }
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
    foreach clock {clk reg_clk} {
      # The port's net carries the port's name in a flat database.
      set pins {}
      set pending [get_nets -quiet $clock]
      set seen {}
      while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [get_full_name $net]]} {
          continue
        }
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of $net] {
          if {[$pin is_top_level_port]} {
            continue
          }
          lappend pins $pin
          if {[get_property $pin direction] ne "input"} {
            continue
          }
          set cell [get_cells -of $pin]
          if {[get_property $cell is_memory] || [get_property $pin is_register_clock]} {
            continue
          }
          foreach output [get_pins -quiet -of $cell -filter "direction == output"] {
            set output_net [get_nets -quiet -of $output]
            if {$output_net ni {"" NULL}} {
              lappend pending $output_net
            }
          }
        }
      }
      set worst 0.0
      set worst_pin ""
      foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
      verdict [expr {$limit ne "" && [llength $pins] && $worst <= $limit}] \
        [format "%s at %s, %s: worst clock-path slew %.1f ps at %s over %d pins, limit %s ps" \
          $clock $corner $mode $worst $worst_pin [llength $pins] $limit]
    }
  }
}

if {$failures} {
  exit 1
}
