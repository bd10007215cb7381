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

# Netlist, parasitics and the functional constraints as signed off
read_verilog $views/bhc.v
link_design bhc
read_spef $views/bhc.spef
set ::clock_tree_built 1
read_sdc $views/bhc_func.sdc
sta::set_recovery_removal_checks_enabled 1
read_spef $views/bhc.spef

# Mean register arrival, which the port budgets count from
set file [open $out/block_$corner.tsv w]
foreach clock {clk reg_clk} {
  puts $file "insertion\t$clock\t[format %.1f [mean_clock_arrival $clock]]"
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

report_worst_slack -max
report_worst_slack -min
set derated [port_slacks]
unset_timing_derate
set plain [port_slacks]
dict for {port values} $derated {
  puts $file "port\t$port\t[join $values \t]\t[join [dict get $plain $port] \t]"
}
close $file
puts "time_views: block_$corner.tsv written"
