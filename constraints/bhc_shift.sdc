# bhc scan shift mode, in ps and fF

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical Liberty view, so their cells take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Shift mode holds scan_en high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_n inactive during shift, so the reset synchronizer of clk stays released.
set_case_analysis 1 [get_ports rst_n]
# The same for reg_rst_n and the reset synchronizer of reg_clk.
set_case_analysis 1 [get_ports reg_rst_n]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Ports of the clk domain, 40% of the period
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {rst_n box_valid box_data[*] hit_valid hit_data[*] node_ready rec_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {box_ready hit_ready node_valid node_data[*] rec_valid rec_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Ports of the reg_clk domain, 40% of the period
set reg_clk_outside [at_mean_arrival reg_clk]
set reg_clk_inputs [get_ports {reg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set reg_clk_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set_input_delay {*}$reg_clk_outside -max 4000 $reg_clk_inputs
set_input_delay {*}$reg_clk_outside -min 0 $reg_clk_inputs
set_output_delay {*}$reg_clk_outside -max 4000 $reg_clk_outputs
set_output_delay {*}$reg_clk_outside -min 0 $reg_clk_outputs

# Crossings between clk and reg_clk
# The clocks stay asynchronous in shift and no chain crosses between them, so the functional crossings keep the functional bound of one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 1066.6
# Same bound in the other direction.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 1066.6
# The capturing side never relates its edges to the launching clock, so a crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check on the crossings into clk, as above.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
