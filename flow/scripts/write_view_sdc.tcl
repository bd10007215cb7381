# Constraints of one mode for the views, as OpenSTA holds them on the final database
source $::env(PROJECT_DIR)/flow/scripts/setup.tcl
read_flavor_libraries
read_stage 6_final
read_spef -corner slow $::env(RESULTS)/6_final.spef
read_spef -corner fast $::env(RESULTS)/6_final.spef

# The flow's file asks sign-off's sdc.tcl for the register nearest the mean clock arrival, which the
# chip can't do. With both corners loaded sdc.tcl picks the register nearest the mean at both, and
# write_sdc names it as the reference pin of every port delay.
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/bhc_$mode.sdc
file mkdir $::env(VIEWS)
write_sdc -no_timestamp $::env(VIEWS)/bhc_$mode.sdc
puts "write_view_sdc: bhc_$mode.sdc written"
