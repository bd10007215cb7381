# bhc functional mode, in ps and fF

# Clocks
create_clock -name clk -period 1066.6 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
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

# Scan shift is off in functional use, so the scan muxes and clock gate test pins stay in capture.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Intersection-unit streams on clk
set clk_outside [at_mean_arrival clk]
set stream_inputs [get_ports {box_valid box_data[*] hit_valid hit_data[*] node_ready}]
set stream_outputs [get_ports {box_ready hit_ready node_valid node_data[*]}]
set_input_delay {*}$clk_outside -max 480 $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max 480 $stream_outputs
set_output_delay {*}$clk_outside -min 0 $stream_outputs

# Packer link on clk
set_input_delay {*}$clk_outside -max 420 [get_ports rec_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports rec_ready]
set_output_delay {*}$clk_outside -max 420 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {rec_valid rec_data[*]}]

# Register port on reg_clk
set reg_clk_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$reg_clk_outside -max 2200 $register_inputs
set_input_delay {*}$reg_clk_outside -min 0 $register_inputs
set_output_delay {*}$reg_clk_outside -max 2200 $register_outputs
set_output_delay {*}$reg_clk_outside -min 0 $register_outputs

# Scan ports, 40% of the period of the chain's clock
set clk_scan_ports [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -max 426.64 $clk_scan_ports
set_input_delay {*}$clk_outside -min 0 $clk_scan_ports
set_output_delay {*}$clk_outside -max 426.64 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$reg_clk_outside -max 1600 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clk_outside -max 1600 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clk_outside -min 0 [get_ports {scan_out[7]}]

# Crossings between clk and reg_clk
# The clocks are asynchronous and every crossing ends in a synchronizer or is data qualified by a synchronized level, so each path only has to arrive within one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 1066.6
# Same bound in the other direction, for the request level, address and write data.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 1066.6
# The capturing side never relates its edges to the launching clock, so a crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check on the crossings into clk, as above.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Resets
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$reg_clk_outside 0 [get_ports reg_rst_n]
# Both reset pins are asynchronous and reach only reset synchronizers and two-flop synchronizers, so their wires are bounded to one clk period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] 1066.6
# The synchronizers take the pins at any time, so there is no hold check from them.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
