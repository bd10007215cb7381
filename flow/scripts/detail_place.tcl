# Detailed placement and the placed timing at the slow corner
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
read_stage 3_2_scan_stitch
read_sdc $::env(FUNC_SDC)

# Buffers for the new chain wires, with scan_en free as in global placement
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# Back to functional mode for the report
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 3_3_detail_place

# Timing with placement parasitics
estimate_parasitics -placement
set report $::env(REPORTS)/3_3_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format summary >> $report
report_checks -path_delay max -fields {input_pin slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format summary >> $report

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
