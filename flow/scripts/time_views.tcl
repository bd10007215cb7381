# The block's own port timing at one corner, from the hand-off netlist, SPEF and SDC
set corner $::env(VIEW_CORNER)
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

# Netlist, functional constraints and parasitics
read_verilog $views/bhc.v
link_design bhc
read_sdc $views/bhc_func.sdc
sta::set_recovery_removal_checks_enabled 1
read_spef $views/bhc.spef

# Clock arrival, midway between early and late, at the register that each clock's port budgets
# count from. The file names it as the reference pin of every port delay of that clock. The block
# is timed first, since the arrival property crashed OpenSTA on a graph not yet timed.
set file [open $views/bhc_func.sdc]
set constraints [read $file]
close $file
report_worst_slack -max
set file [open $out/block_$corner.tsv w]
foreach clock {clk reg_clk} {
  set pattern [format {^set_input_delay .*\[get_clocks \{%s\}\].* -reference_pin \[get_pins \{([^\}]*)\}\]} $clock]
  if {![regexp -line $pattern $constraints -> name]} {
    error "time_views: bhc_func.sdc names no reference register for $clock"
  }
  set pin [get_pins $name]
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  puts $file "insertion\t$clock\t[format %.1f $arrival]"
}

# Worst slack through each port, with the derates and without them. A port that reaches no
# register (unread, constant or held by case analysis) gets none.
proc port_slacks {} {
  set slacks {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set pin [sta::get_port_pin $port]
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    set values {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {!$loads || [sta::pin_sim_logic_value $pin] in {0 1} || $slack eq "INF"} {
        set slack -
      }
      lappend values $slack
    }
    dict set slacks [get_full_name $port] $values
  }
  return $slacks
}

report_worst_slack -min
set derated [port_slacks]
unset_timing_derate
set plain [port_slacks]
dict for {port values} $derated {
  puts $file "port\t$port\t[join $values \t]\t[join [dict get $plain $port] \t]"
}
close $file
puts "time_views: block_$corner.tsv written"
