# Detailed routing on M2 to M7
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
read_stage 5_1_global_route

lassign $::env(ROUTING_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock M4-$top
set drc_report $::env(REPORTS)/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Markers left by the router stop the flow, with the database kept for a look.
set file [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
check_antennas -report_file $::env(REPORTS)/5_2_antenna.rpt
if {$markers} {
  write_stage 5_2_detail_route_markers
  error "detail_route: $markers markers in $drc_report"
}

write_stage 5_2_detail_route
