# Routing of the patch. Every wire of the release 1.2 layout is taken off and the patched
# database is routed again from global routing on, with the placement, the power grid and the
# clock tree's cells kept.
#
# Five detailed routings that kept the old wires and routed only the changed nets stopped with
# DRT-1231 ("does not have access point") on pins of nets that the patch did not touch (four
# flop SE pins, then a flop D pin), when a later pass of the router ripped those nets up. With
# no old wire left, the router computes access for every pin, as in the base's routing.
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
read_flavor_libraries
read_db $::env(RESULTS)/eco_1_patch.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "route: wires of $destroyed nets taken off"

lassign $::env(ROUTING_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock M4-$top
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $::env(REPORTS)/eco_2_congestion.rpt -verbose

set drc_report $::env(REPORTS)/eco_2_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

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
