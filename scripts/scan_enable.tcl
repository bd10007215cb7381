# Change of scan_en between shift and capture, timed in the shift mode at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set database $::env(DATABASE)
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS scan_enable: $text"
  } else {
    puts "FAIL scan_enable: $text"
    incr ::failures
  }
}

proc give_up {text} {
  puts "FAIL scan_enable: $text"
  exit 1
}

# Libraries of every threshold flavor
if {[catch {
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
} message]} {
  give_up "$corner: $message"
}

# Final database and its SRAM models, which are typical only and serve every corner
if {![file exists $database] || [catch {read_db $database} message]} {
  give_up "$corner: can't read $database"
}
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach name [dict keys $macros] {
  if {[catch {read_liberty $platform/lib/NLDM/$name.lib} message]} {
    give_up "$corner: $message"
  }
}

# Test-enable pins of the scan flops and clock gates
set test_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF[HL]|ICG)} $master -> kind] && [$inst findITerm SE] ne "NULL"} {
    dict set test_pins [get_full_name [get_pins "[$inst getName]/SE"]] \
      [expr {$kind eq "ICG" ? "clock gate" : "scan flop"}]
  }
}
if {![dict size $test_pins]} {
  give_up "$corner: no scan flops or clock gates in $database"
}

# PLANT=1 ties the SE pin of one scan flop high through a new tie cell, and the
# coverage count must fail.
if {[info exists ::env(PLANT)] && $::env(PLANT)} {
  set victim [lindex [lsort [dict keys [dict filter $test_pins value "scan flop"]]] 0]
  set iterm [sta::sta_to_db_pin [get_pins $victim]]
  set tie_net [odb::dbNet_create $block scan_enable_plant_tie]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] scan_enable_plant_tie_cell]
  [$tie findITerm H] connect $tie_net
  $iterm disconnect
  $iterm connect $tie_net
  puts "planted: $victim tied high by a new TIEHIx1"
}

# Parasitics of the database's own extraction. One set of rules serves every corner. The
# port budgets count from the register whose clock arrives at the mean, which the constraints
# pick when they are read, so the parasitics come first, as at sign-off. Read after the
# constraints, they left another register as that reference, one whose extracted clock
# arrives early, and hold from scan_en read 8 ps worse at SS than against sign-off's.
set spef [file rootname $database].spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
  give_up "$corner: no $spef as new as the database"
}
source $platform/setRC.tcl
set file [open $spef]
set divider /
while {[gets $file line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $file
sta::set_path_divider $divider
set status [catch {read_spef $spef} message]
sta::set_path_divider /
if {$status} {
  give_up "$corner: $spef: $message"
}

# Shift constraints with the tree built, then scan_en released so that its change is timed
set ::clock_tree_built 1
if {[catch {read_sdc constraints/bhc_shift.sdc} message]} {
  give_up "$corner: constraints/bhc_shift.sdc: $message"
}
unset_case_analysis [get_ports scan_en]

# The shift constraints launch scan_en from clk only, so the SE pins of chain 7 would
# be judged against the 1066.6 ps bound between the clocks. We launch it from reg_clk
# as well, with the same 4 ns budget, and cut each launch from the other clock's
# pins, so that every pin is timed at the 10 ns cycle of its own chain clock.
set_input_delay {*}[at_mean_arrival reg_clk] -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]

# Once more after the constraints, whose port loads the parasitics must see
sta::set_path_divider $divider
set status [catch {read_spef $spef} message]
sta::set_path_divider /
if {$status} {
  give_up "$corner: $spef: $message"
}

# Buffer tree of scan_en, walked from the port
set reached {}
set other_loads 0
set drivers [list scan_en]
set pending [get_nets scan_en]
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [get_full_name $net]]} {
    continue
  }
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -quiet -of $net -filter "direction == input"] {
    set name [get_full_name $pin]
    set cell [get_cells -of $pin]
    if {[dict exists $test_pins $name]} {
      dict set reached $name 1
    } elseif {[get_property [get_property $cell liberty_cell] is_buffer]
              || [get_property [get_property $cell liberty_cell] is_inverter]} {
      foreach output [get_pins -of $cell -filter "direction == output"] {
        lappend drivers [get_full_name $output]
        lappend pending [get_nets -of $output]
      }
    } else {
      incr other_loads
    }
  }
}

# Every net of the tree must carry extracted parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
    dict set unannotated $pin 1
  }
}
set missing [lmap pin $drivers {expr {[dict exists $unannotated $pin] ? $pin : [continue]}}]
verdict [expr {![llength $missing]}] [format "%s, %d nets of the scan_en tree, %d without parasitics%s" \
  $corner [llength $drivers] [llength $missing] [expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}]]

# Worst path from scan_en to every endpoint, for setup and for hold
set count [expr {2 * [llength [sta::endpoints]]}]
set timed {max {} min {}}
set worst {}
set latest {}
set other_ends 0
foreach side {max min} {
  foreach end [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count $count -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    if {![dict exists $test_pins $name]} {
      incr other_ends
      continue
    }
    if {![$end is_check] || [$end is_path_delay]} {
      continue
    }
    set clock [get_name [$end target_clk]]
    set slack [expr {[$end slack] * 1e12}]
    dict set timed $side $name 1
    if {![dict exists $worst $side $clock] || $slack < [lindex [dict get $worst $side $clock] 0]} {
      dict set worst $side $clock [list $slack $name]
    }
    if {$side eq "max"} {
      set path [$end path]
      set delay [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
      if {![dict exists $latest $clock] || $delay > [lindex [dict get $latest $clock] 0]} {
        dict set latest $clock [list $delay $name]
      }
    }
  }
}

# Coverage
set untimed {}
foreach name [dict keys $test_pins] {
  if {![dict exists $timed max $name] || ![dict exists $timed min $name]} {
    lappend untimed $name
  }
}
set kinds {"scan flop" 0 "clock gate" 0}
dict for {name kind} $test_pins {
  dict incr kinds $kind
}
verdict [expr {[dict size $reached] == [dict size $test_pins]}] [format \
  "%s, %d of %d test-enable pins reached by the scan_en tree (%d scan flops, %d clock gates), %d other loads" \
  $corner [dict size $reached] [dict size $test_pins] [dict get $kinds "scan flop"] [dict get $kinds "clock gate"] \
  $other_loads]
verdict [expr {![llength $untimed]}] [format \
  "%s, %d of %d test-enable pins timed from scan_en for setup and hold, %d other endpoints, untimed %s" \
  $corner [expr {[dict size $test_pins] - [llength $untimed]}] [dict size $test_pins] $other_ends \
  [expr {[llength $untimed] ? [join [lrange [lsort $untimed] 0 4] ", "] : "none"}]]

# Slack at each chain clock
foreach {side check} {max setup min hold} {
  foreach clock {clk reg_clk} {
    if {![dict exists $worst $side $clock]} {
      verdict 0 "$check at $corner, $clock: no path from scan_en"
      continue
    }
    lassign [dict get $worst $side $clock] slack name
    verdict [expr {$slack >= 0}] [format "%s at %s, %s: worst slack %.1f ps at %s" $check $corner $clock $slack $name]
  }
}

# Latest change after the port
foreach clock {clk reg_clk} {
  if {![dict exists $latest $clock]} {
    verdict 0 "$corner, $clock: no arrival of scan_en"
    continue
  }
  lassign [dict get $latest $clock] delay name
  verdict 1 [format "%s, %s: latest scan_en arrival %.1f ps after its input delay (driver included), at %s" \
    $corner $clock $delay $name]
}

if {$failures} {
  exit 1
}
