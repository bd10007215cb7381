# Global routing on M2 to M7, with timing on the routed estimate
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
source $::env(PROJECT_DIR)/flow/scripts/repair_hold.tcl
read_stage 4_2_repair
set ::clock_tree_built 1
read_constraints

lassign $::env(ROUTING_LAYERS) bottom top
set_routing_layers -signal $bottom-$top -clock M4-$top
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global_route stops on overflow, which fails the stage.
pin_access
global_route -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 5_1_global_route_before_repair

# Repair on the routed estimate, then route the changed nets again
global_route -start_incremental
# scan_en free for the electrical repair, as after the tree
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_repair.rpt
check_supplies

write_stage 5_1_global_route
estimate_parasitics -global_routing
report_stage 5_1_global_route
