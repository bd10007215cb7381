# Filler cells in every free site
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
read_stage 5_2_detail_route

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
check_supplies

write_stage 5_3_fill
