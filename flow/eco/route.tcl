# Routing of the patch: global routing of every net, then detailed routing, which keeps the
# wires that the patch left and routes the rest
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
read_flavor_libraries
read_db $::env(RESULTS)/eco_1_patch.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Nets that the router could not reroute once it had ripped them up lose their wires here
set block [ord::get_db_block]
set file [open $::env(REROUTE_PINS)]
foreach line [split [read $file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set slash [string last / $line]
  set inst [$block findInst [string map {[ \\[ ] \\]} [string range $line 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    error "route: no instance for $line"
  }
  set net [[$inst findITerm [string range $line [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route: [$net getName] of $line routed again"
}
close $file

# Every scan-enable net of the old layout is routed again too. The pins above were all flop SE
# pins, and a fourth run stopped on another one (stack.subray[45].top_entry[10]).
set scan_nets 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
      odb::dbWire_destroy [$net getWire]
      incr scan_nets
      break
    }
  }
}
puts "route: $scan_nets scan-enable nets routed again"

lassign $::env(ROUTING_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock M4-$top
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $::env(REPORTS)/eco_2_congestion.rpt -verbose

# The router's own pin access covers only the pins of the nets that it has to route. When a
# later pass rips up a neighbouring net of the release 1.2 layout, that net's pins then have no
# access point and the run stops (DRT-1231), so the access points of every pin come from
# pin_access above.
set drc_report $::env(REPORTS)/eco_2_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -no_pin_access

set file [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
check_antennas -report_file $::env(REPORTS)/eco_2_antenna.rpt
if {$markers} {
  write_db $::env(RESULTS)/eco_2_route_markers.odb
  error "route: $markers markers in $drc_report"
}
check_placement -verbose
check_supplies
write_db $::env(RESULTS)/eco_2_route.odb
