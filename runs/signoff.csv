name,figure,value
bhc,bench_box_to_node_cycles,4
bhc,bench_cycles,7566
bhc,bench_same_beam_cycles,240
bhc,bench_same_beam_hits,240
bhc,cell_area_um2,7881.89
bhc,core_area_um2,20554.3
bhc,die_area_um2,20943.9
bhc,excepted_endpoints,276
bhc,exceptions,14
bhc,hold_slack_ns,0.008762
bhc,insert_rate,1
bhc,max_delays_ns,1.0666
bhc,period_ns,1.0666
bhc,power_mw,60.9837
bhc,setup_slack_ns,0.02909
bhc,synth_cells,42463
bhc,timed_endpoints,45014
bhc,wire_length_um,359915
bhc_eco,bench_box_to_node_cycles,4
bhc_eco,bench_cycles,7566
bhc_eco,bench_same_beam_cycles,240
bhc_eco,bench_same_beam_hits,240
bhc_eco,cell_area_um2,8030.84
bhc_eco,core_area_um2,20865.1
bhc_eco,die_area_um2,21257.6
bhc_eco,excepted_endpoints,276
bhc_eco,exceptions,14
bhc_eco,hold_slack_ns,0.00735
bhc_eco,insert_rate,1
bhc_eco,max_delays_ns,1.0666
bhc_eco,period_ns,1.0666
bhc_eco,power_mw,61.4248
bhc_eco,setup_slack_ns,0.023545
bhc_eco,synth_cells,44490
bhc_eco,timed_endpoints,45074
bhc_eco,wire_length_um,372678
