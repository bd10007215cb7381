name,figure,value
bhc,bench_box_to_node_cycles,4
bhc,bench_cycles,7583
bhc,bench_same_beam_cycles,240
bhc,bench_same_beam_hits,240
bhc,cell_area_um2,7187.55
bhc,core_area_um2,19334.2
bhc,die_area_um2,19712.2
bhc,excepted_endpoints,276
bhc,exceptions,14
bhc,hold_slack_ns,0.006701
bhc,insert_rate,1
bhc,max_delays_ns,1.0666
bhc,period_ns,1.0666
bhc,power_mw,60.3615
bhc,setup_slack_ns,0.032781
bhc,synth_cells,38741
bhc,timed_endpoints,41016
bhc,wire_length_um,326695
