# Detailed placement, stage checks and placed timing
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
read_stage 3_2_scan_stitch
read_constraints

# Buffers for the new chain wires, with scan_en free as in global placement
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# Back to functional mode for the report
set_case_analysis 0 [get_ports scan_en]

# No optimize_mirroring: its visiting order follows a hash table keyed by net addresses, so
# after the multi-threaded steps before it in the same process it could mirror another set of
# cells from run to run. Without it every cell keeps the orientation of its row.
detailed_placement
check_placement -verbose
check_supplies
check_macros
check_constrained

write_stage 3_3_detail_place

estimate_parasitics -placement
report_stage 3_3_detail_place

# Cell counts
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getType]
}
set file [open $::env(REPORTS)/3_3_cells.rpt w]
puts $file "instances [llength [[ord::get_db_block] getInsts]]"
dict for {type count} $counts {
  puts $file "$type $count"
}
close $file
