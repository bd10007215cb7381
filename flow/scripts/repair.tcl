# Setup and hold repair at the slow and fast corners together
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
source $::env(PROJECT_DIR)/flow/scripts/repair_hold.tcl
read_stage 4_1_cts
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Slew, capacitance and fanout repair with scan_en free, as in placement: with the case analysis of
# the functional mode the scan-enable nets count as constant and are left unrepaired, and the clock
# gates' scan-enable buffers added by the tree hang on them (324 ps of slew at SS on one of them).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose

# The kit's delay cells fall under the platform's bar on small cells. Hold repair alone may use
# them, since the SRAM inputs (50 ps of hold) and the scan paths need more delay than one buffer.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_hold

# No optimize_mirroring, as in detailed placement: its order is not repeatable run to run.
detailed_placement
check_placement -verbose
check_supplies

write_stage 4_2_repair
estimate_parasitics -placement
report_stage 4_2_repair
