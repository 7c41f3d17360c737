name,figure,value
citadelle_ldpc,bench_codeword_cycles,6271
citadelle_ldpc,bench_iteration_cycles,1344
citadelle_ldpc,bench_layer_cycles,168
citadelle_ldpc,cell_area_um2,13261.5
citadelle_ldpc,core_area_um2,40371.5
citadelle_ldpc,die_area_um2,41247.8
citadelle_ldpc,excepted_endpoints,282
citadelle_ldpc,exceptions,17
citadelle_ldpc,hold_slack_ns,0.013211
citadelle_ldpc,max_delays_ns,8.44
citadelle_ldpc,period_ns,0.94
citadelle_ldpc,power_mw,84.8392
citadelle_ldpc,setup_slack_ns,0.131073
citadelle_ldpc,synth_cells,72960
citadelle_ldpc,timed_endpoints,77582
citadelle_ldpc,wire_length_um,447942
citadelle_ldpc_1200,bench_codeword_cycles,6271
citadelle_ldpc_1200,bench_iteration_cycles,1344
citadelle_ldpc_1200,bench_layer_cycles,168
citadelle_ldpc_1200,cell_area_um2,13261.5
citadelle_ldpc_1200,core_area_um2,40371.5
citadelle_ldpc_1200,die_area_um2,41247.8
citadelle_ldpc_1200,excepted_endpoints,282
citadelle_ldpc_1200,exceptions,17
citadelle_ldpc_1200,hold_slack_ns,0.013211
citadelle_ldpc_1200,max_delays_ns,8.333
citadelle_ldpc_1200,period_ns,0.833
citadelle_ldpc_1200,power_mw,95.6225
citadelle_ldpc_1200,setup_slack_ns,0.024073
citadelle_ldpc_1200,synth_cells,72960
citadelle_ldpc_1200,timed_endpoints,77582
citadelle_ldpc_1200,wire_length_um,447942
