name,figure,value
pagosa_l1d,bench_load_latency,5
pagosa_l1d,bench_ops_per_cycle,2
pagosa_l1d,bench_store_stream_per_cycle,1.001
pagosa_l1d,bench_workload_end_ns,5613.5
pagosa_l1d,bench_workload_start_ns,2756.5
pagosa_l1d,cell_area_um2,17475.5
pagosa_l1d,core_area_um2,58840
pagosa_l1d,die_area_um2,60973.9
pagosa_l1d,excepted_endpoints,7954
pagosa_l1d,exceptions,14
pagosa_l1d,hold_slack_ns,0.000814
pagosa_l1d,max_delays_ns,0.952
pagosa_l1d,period_ns,0.952
pagosa_l1d,power_mw,92.8689
pagosa_l1d,setup_slack_ns,0.026806
pagosa_l1d,synth_cells,82268
pagosa_l1d,timed_endpoints,88174
pagosa_l1d,wire_length_um,1.35708e+06
pagosa_l1d_1150,bench_load_latency,5
pagosa_l1d_1150,bench_ops_per_cycle,2
pagosa_l1d_1150,bench_store_stream_per_cycle,1.001
pagosa_l1d_1150,bench_workload_end_ns,5142.1
pagosa_l1d_1150,bench_workload_start_ns,2531.3
pagosa_l1d_1150,cell_area_um2,17569
pagosa_l1d_1150,core_area_um2,58840
pagosa_l1d_1150,die_area_um2,60973.9
pagosa_l1d_1150,excepted_endpoints,7954
pagosa_l1d_1150,exceptions,14
pagosa_l1d_1150,hold_slack_ns,0.002155
pagosa_l1d_1150,max_delays_ns,0.869
pagosa_l1d_1150,period_ns,0.869
pagosa_l1d_1150,power_mw,103.712
pagosa_l1d_1150,setup_slack_ns,0.019342
pagosa_l1d_1150,synth_cells,80851
pagosa_l1d_1150,timed_endpoints,88174
pagosa_l1d_1150,wire_length_um,1.40558e+06
pagosa_l1d_1150_eco2,bench_first_store_cycles,431
pagosa_l1d_1150_eco2,bench_load_latency,5
pagosa_l1d_1150_eco2,bench_macro_turn_per_cycle,2
pagosa_l1d_1150_eco2,bench_ops_per_cycle,2
pagosa_l1d_1150_eco2,bench_shared_halt_cycles_per_store,1
pagosa_l1d_1150_eco2,bench_shared_halt_per_cycle,2
pagosa_l1d_1150_eco2,bench_store_stream_per_cycle,1.001
pagosa_l1d_1150_eco2,bench_three_phase_per_cycle,2
pagosa_l1d_1150_eco2,bench_workload_end_ns,26558.1
pagosa_l1d_1150_eco2,bench_workload_start_ns,23947.2
pagosa_l1d_1150_eco2,cell_area_um2,17901.6
pagosa_l1d_1150_eco2,core_area_um2,58840
pagosa_l1d_1150_eco2,die_area_um2,60973.9
pagosa_l1d_1150_eco2,excepted_endpoints,8176
pagosa_l1d_1150_eco2,exceptions,14
pagosa_l1d_1150_eco2,hold_slack_ns,0.003259
pagosa_l1d_1150_eco2,max_delays_ns,0.869
pagosa_l1d_1150_eco2,period_ns,0.869
pagosa_l1d_1150_eco2,power_mw,106.777
pagosa_l1d_1150_eco2,setup_slack_ns,0.011321
pagosa_l1d_1150_eco2,synth_cells,84024
pagosa_l1d_1150_eco2,timed_endpoints,88186
pagosa_l1d_1150_eco2,wire_length_um,1.32966e+06
pagosa_l1d_eco1,bench_load_latency,5
pagosa_l1d_eco1,bench_ops_per_cycle,2
pagosa_l1d_eco1,bench_store_stream_per_cycle,1.001
pagosa_l1d_eco1,bench_workload_end_ns,5613.5
pagosa_l1d_eco1,bench_workload_start_ns,2756.5
pagosa_l1d_eco1,cell_area_um2,17488.1
pagosa_l1d_eco1,core_area_um2,58840
pagosa_l1d_eco1,die_area_um2,60973.9
pagosa_l1d_eco1,excepted_endpoints,7954
pagosa_l1d_eco1,exceptions,14
pagosa_l1d_eco1,hold_slack_ns,0.004739
pagosa_l1d_eco1,max_delays_ns,0.952
pagosa_l1d_eco1,period_ns,0.952
pagosa_l1d_eco1,power_mw,92.8896
pagosa_l1d_eco1,setup_slack_ns,0.026816
pagosa_l1d_eco1,synth_cells,82274
pagosa_l1d_eco1,timed_endpoints,88174
pagosa_l1d_eco1,wire_length_um,1.35782e+06
pagosa_l1d_eco2,bench_first_store_cycles,431
pagosa_l1d_eco2,bench_load_latency,5
pagosa_l1d_eco2,bench_macro_turn_per_cycle,2
pagosa_l1d_eco2,bench_ops_per_cycle,2
pagosa_l1d_eco2,bench_shared_halt_cycles_per_store,1
pagosa_l1d_eco2,bench_shared_halt_per_cycle,2
pagosa_l1d_eco2,bench_store_stream_per_cycle,1.001
pagosa_l1d_eco2,bench_three_phase_per_cycle,2
pagosa_l1d_eco2,bench_workload_end_ns,29034.6
pagosa_l1d_eco2,bench_workload_start_ns,26177.6
pagosa_l1d_eco2,cell_area_um2,17335.6
pagosa_l1d_eco2,core_area_um2,58840
pagosa_l1d_eco2,die_area_um2,60973.9
pagosa_l1d_eco2,excepted_endpoints,8176
pagosa_l1d_eco2,exceptions,14
pagosa_l1d_eco2,hold_slack_ns,0.003195
pagosa_l1d_eco2,max_delays_ns,0.952
pagosa_l1d_eco2,period_ns,0.952
pagosa_l1d_eco2,power_mw,96.7984
pagosa_l1d_eco2,setup_slack_ns,0.021735
pagosa_l1d_eco2,synth_cells,82791
pagosa_l1d_eco2,timed_endpoints,88186
pagosa_l1d_eco2,wire_length_um,1.35468e+06
