name,figure,value
citadelle_ldpc,bench_codeword_cycles,6271
citadelle_ldpc,bench_iteration_cycles,1344
citadelle_ldpc,bench_layer_cycles,168
citadelle_ldpc,cell_area_um2,13295.5
citadelle_ldpc,core_area_um2,40371.5
citadelle_ldpc,die_area_um2,41247.8
citadelle_ldpc,excepted_endpoints,300
citadelle_ldpc,exceptions,25
citadelle_ldpc,hold_slack_ns,0.013341
citadelle_ldpc,max_delays_ns,8.44
citadelle_ldpc,period_ns,0.94
citadelle_ldpc,power_mw,85.3252
citadelle_ldpc,setup_slack_ns,0.152632
citadelle_ldpc,synth_cells,72719
citadelle_ldpc,timed_endpoints,77613
citadelle_ldpc,wire_length_um,455504
citadelle_ldpc_1200,bench_codeword_cycles,6271
citadelle_ldpc_1200,bench_iteration_cycles,1344
citadelle_ldpc_1200,bench_layer_cycles,168
citadelle_ldpc_1200,cell_area_um2,13295.5
citadelle_ldpc_1200,core_area_um2,40371.5
citadelle_ldpc_1200,die_area_um2,41247.8
citadelle_ldpc_1200,excepted_endpoints,300
citadelle_ldpc_1200,exceptions,25
citadelle_ldpc_1200,hold_slack_ns,0.013341
citadelle_ldpc_1200,max_delays_ns,8.333
citadelle_ldpc_1200,period_ns,0.833
citadelle_ldpc_1200,power_mw,96.1717
citadelle_ldpc_1200,setup_slack_ns,0.045632
citadelle_ldpc_1200,synth_cells,72719
citadelle_ldpc_1200,timed_endpoints,77613
citadelle_ldpc_1200,wire_length_um,455504
citadelle_ldpc_rectangle,bench_codeword_cycles,6271
citadelle_ldpc_rectangle,bench_iteration_cycles,1344
citadelle_ldpc_rectangle,bench_layer_cycles,168
citadelle_ldpc_rectangle,cell_area_um2,13258.6
citadelle_ldpc_rectangle,core_area_um2,35614.8
citadelle_ldpc_rectangle,die_area_um2,36452.1
citadelle_ldpc_rectangle,excepted_endpoints,300
citadelle_ldpc_rectangle,exceptions,25
citadelle_ldpc_rectangle,hold_slack_ns,0.013169
citadelle_ldpc_rectangle,max_delays_ns,8.44
citadelle_ldpc_rectangle,period_ns,0.94
citadelle_ldpc_rectangle,power_mw,84.9211
citadelle_ldpc_rectangle,setup_slack_ns,0.150756
citadelle_ldpc_rectangle,synth_cells,72719
citadelle_ldpc_rectangle,timed_endpoints,77613
citadelle_ldpc_rectangle,wire_length_um,431422
citadelle_ldpc_rectangle_1200,bench_codeword_cycles,6271
citadelle_ldpc_rectangle_1200,bench_iteration_cycles,1344
citadelle_ldpc_rectangle_1200,bench_layer_cycles,168
citadelle_ldpc_rectangle_1200,cell_area_um2,13258.6
citadelle_ldpc_rectangle_1200,core_area_um2,35614.8
citadelle_ldpc_rectangle_1200,die_area_um2,36452.1
citadelle_ldpc_rectangle_1200,excepted_endpoints,300
citadelle_ldpc_rectangle_1200,exceptions,25
citadelle_ldpc_rectangle_1200,hold_slack_ns,0.013169
citadelle_ldpc_rectangle_1200,max_delays_ns,8.333
citadelle_ldpc_rectangle_1200,period_ns,0.833
citadelle_ldpc_rectangle_1200,power_mw,95.7149
citadelle_ldpc_rectangle_1200,setup_slack_ns,0.043756
citadelle_ldpc_rectangle_1200,synth_cells,72719
citadelle_ldpc_rectangle_1200,timed_endpoints,77613
citadelle_ldpc_rectangle_1200,wire_length_um,431422
