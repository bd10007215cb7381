# Constraints of one mode read back at one corner on the delivered netlist and SPEF
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set code [dict get {slow SS fast FF} $corner]
set views $::env(VIEWS)
set out $::env(READ_VIEWS)
file mkdir $out

# Kit views
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach flavor {RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${code}_nldm_2*.lib*]]
    read_liberty [lindex $files 0]
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach flavor {R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Netlist and parasitics of the views
read_verilog $views/bhc.v
link_design bhc
read_spef $views/bhc.spef

# REFERENCE=1 reads the flow's own file, which sources sign-off's sdc.tcl, as sign-off reads it, and
# keeps what it constrains. Otherwise the delivered file is read as the chip reads it and compared.
set reference [expr {[info exists ::env(REFERENCE)] && $::env(REFERENCE)}]
set role [expr {$reference ? "flow" : "views"}]
set sdc [expr {$reference ? "$::env(PROJECT_DIR)/constraints/bhc_$mode.sdc" : "$views/bhc_$mode.sdc"}]

# PLANT=1 reads the flow's own file in place of the delivered one, as the views target once
# copied it, and the check must fail.
if {!$reference && [info exists ::env(PLANT)] && $::env(PLANT)} {
  set sdc $::env(PROJECT_DIR)/constraints/bhc_$mode.sdc
  puts "planted: $sdc read as the delivered bhc_$mode.sdc"
}

# Lines that source a file
set faults {}
set file [open $sdc]
set lines [split [read $file] \n]
close $file
if {!$reference} {
  foreach number [lsearch -all -regexp $lines {^\s*source\s|/opt/signoff}] {
    lappend faults "line [expr {$number + 1}] sources a file: [lindex $lines $number]"
  }
}

# The chip's machines have no sign-off command, so a file that sources its sdc.tcl must stop there
# in this session too. OpenSTA's read_sdc reads the file without the source command.
if {!$reference} {
  rename source source_file
  proc source {file} {
    error "no such file at the chip: $file"
  }
}

# The flow's file propagates its clocks only once the tree is built.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {!$reference} {
  rename source {}
  rename source_file source
}
if {$failed} {
  lappend faults "read_sdc stopped: $message"
}
foreach line [lsearch -all -inline -regexp [split $output \n] {^(Error|Warning)}] {
  lappend faults "read_sdc: $line"
}

# Checks that sign-off enables, and the parasitics again, since sdc.tcl has timed the block
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $views/bhc.spef

# What OpenSTA holds, written back, and what it leaves unconstrained
write_sdc -no_timestamp $out/sdc_${mode}_${corner}_$role.sdc
sta::redirect_string_begin
check_setup -verbose
set output [sta::redirect_string_end]
set loose {}
set kind ""
foreach line [split $output \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.$} $line -> kind]} {
    dict set loose $kind {}
  } elseif {$kind ne "" && [regexp {^\s+(\S+)} $line -> name]} {
    dict lappend loose $kind $name
  }
}

sta::redirect_string_begin
report_worst_slack -max
report_worst_slack -min
set output [sta::redirect_string_end]
regexp {worst slack max (\S+)} $output -> setup
regexp {worst slack min (\S+)} $output -> hold
set endpoints [llength [sta::endpoints]]
set unconstrained [expr {[dict exists $loose "unconstrained endpoints"] ? [llength [dict get $loose "unconstrained endpoints"]] : 0}]

set file [open $out/sdc_${mode}_${corner}_$role.tsv w]
puts $file "setup\t$setup"
puts $file "hold\t$hold"
puts $file "endpoints\t$endpoints"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $file "port\t[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
dict for {kind names} $loose {
  puts $file [join [concat loose [list $kind] $names] \t]
}
close $file
if {$reference} {
  puts [format "read_view_sdc: %-5s %-4s flow's file with sdc.tcl, setup %.2f ps, hold %.2f ps, %d endpoints, %d unconstrained" \
    $mode $corner $setup $hold $endpoints $unconstrained]
  exit
}

# Against the flow's own file, read with sdc.tcl at the same corner
set file [open $out/sdc_${mode}_${corner}_flow.tsv]
set flow_loose {}
set flow_ports {}
foreach line [split [string trim [read $file]] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    setup { set flow_setup [lindex $fields 1] }
    hold { set flow_hold [lindex $fields 1] }
    endpoints { set flow_endpoints [lindex $fields 1] }
    loose { dict set flow_loose [lindex $fields 1] [lrange $fields 2 end] }
    port { dict set flow_ports [lindex $fields 1] [lrange $fields 2 3] }
  }
}
close $file
set flow_unconstrained [expr {[dict exists $flow_loose "unconstrained endpoints"] ? [llength [dict get $flow_loose "unconstrained endpoints"]] : 0}]
dict for {kind names} $loose {
  set known [expr {[dict exists $flow_loose $kind] ? [dict get $flow_loose $kind] : {}}]
  set new [lmap name $names {
    if {$name in $known} continue
    set name
  }]
  if {[llength $new]} {
    lappend faults "[llength $new] $kind that the flow's file constrains: [lrange $new 0 4][expr {[llength $new] > 5 ? " ..." : ""}]"
  }
}

# Port slack against the flow's file. Where the two files count from different registers, it
# differs by their distance in arrival.
set apart {setup 0.0 hold 0.0}
set apart_port {setup - hold -}
set untimed {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  foreach side {setup hold} slack [list [get_property $port slack_max] [get_property $port slack_min]] \
    flow_slack [dict get $flow_ports $name] {
    if {($slack eq "INF") != ($flow_slack eq "INF")} {
      lappend untimed "$name $side"
    } elseif {$slack ne "INF" && abs($slack - $flow_slack) > [dict get $apart $side]} {
      dict set apart $side [expr {abs($slack - $flow_slack)}]
      dict set apart_port $side $name
    }
  }
}
if {[llength $untimed]} {
  lappend faults "[llength $untimed] port checks timed in one file only: [lrange $untimed 0 4][expr {[llength $untimed] > 5 ? " ..." : ""}]"
}

# Both files as OpenSTA writes them back, one command a line. They may differ only in the register
# that the port delays count from, since sdc.tcl picks it at each corner.
proc held {path} {
  set file [open $path]
  set text [string map [list "\\\n" ""] [read $file]]
  close $file
  set pattern {-reference_pin \[get_pins \{([^\}]*)\}\]}
  set references [lsort -unique [lmap {match name} [regexp -all -inline -- $pattern $text] {set name}]]
  set commands [lsearch -all -inline -not -regexp [split [regsub -all -- $pattern $text REFERENCE] \n] {^#|^$}]
  return [list $commands $references]
}
lassign [held $out/sdc_${mode}_${corner}_views.sdc] views_commands views_references
lassign [held $out/sdc_${mode}_${corner}_flow.sdc] flow_commands flow_references
foreach {commands others phrase} [list $flow_commands $views_commands "of the flow's file are missing" \
  $views_commands $flow_commands "are not in the flow's file"] {
  set odd [lmap command $commands {
    if {$command in $others} continue
    set command
  }]
  if {[llength $odd]} {
    lappend faults "[llength $odd] commands $phrase, first: [lindex $odd 0]"
  }
}

set exceptions [llength [lsearch -all -regexp $views_commands {^set_(false_path|max_delay|min_delay|multicycle_path)}]]
set flow_exceptions [llength [lsearch -all -regexp $flow_commands {^set_(false_path|max_delay|min_delay|multicycle_path)}]]
puts [format "read_view_sdc: %-5s %-4s delivered file, setup %.2f ps (flow's %.2f), hold %.2f ps (flow's %.2f), %d endpoints (%d), %d unconstrained (%d), %d exceptions (%d)" \
  $mode $corner $setup $flow_setup $hold $flow_hold $endpoints $flow_endpoints $unconstrained $flow_unconstrained \
  $exceptions $flow_exceptions]
puts [format "read_view_sdc: %-5s %-4s port slack within %.2f ps of the flow's file in setup (%s) and %.2f ps in hold (%s)" \
  $mode $corner [dict get $apart setup] [dict get $apart_port setup] [dict get $apart hold] [dict get $apart_port hold]]
if {$views_references ne $flow_references} {
  set named [expr {[llength $views_references] ? [join $views_references {, }] : "no register"}]
  puts "read_view_sdc: $mode $corner port delays count from $named where the flow's file picks [join $flow_references {, }]"
}
foreach fault $faults {
  puts "read_view_sdc: $mode $corner $fault"
}
if {[llength $faults]} {
  error "read_view_sdc: [llength $faults] faults in bhc_$mode.sdc"
}
