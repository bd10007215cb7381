# Global placement, pin order and electrical repair
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
read_stage 2_4_pdn
read_constraints

# scan_en is left free during placement and repair, so that its tree is buffered and the shift
# paths are timed as well.
unset_case_analysis [get_ports scan_en]

# One tie cell for each constant load, so that no tie drives a long net
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# A first placement without the pins, so that pin order can follow the logic
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $::env(PROJECT_DIR)/flow/scripts/pins.tcl

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# Port buffers, then slew, capacitance and fanout repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# The grid is checked after legalization, since check_power_grid finds no rail under a cell off its row.
global_connect

report_design_area
puts "global_place: [llength [get_cells *]] instances"

write_stage 3_1_global_place
