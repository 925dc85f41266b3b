name,figure,value
link_tracker,bench_completion_interval_cycles,3.96
link_tracker,bench_completion_latency_cycles,11.71
link_tracker,bench_completion_wait_cycles,13.06
link_tracker,bench_cycles,11311
link_tracker,bench_random_completion_interval_cycles,7.07
link_tracker,bench_request_interval_cycles,3.78
link_tracker,bench_round_trip_ns,622.9
link_tracker,bench_transmit_latency_ns,14
link_tracker,bench_transmit_latency_worst_ns,14.8
link_tracker,cell_area_um2,9939.8
link_tracker,core_area_um2,23677.9
link_tracker,die_area_um2,24361.4
link_tracker,excepted_endpoints,32422
link_tracker,exceptions,24
link_tracker,hold_slack_ns,0.006192
link_tracker,max_delays_ns,1.85
link_tracker,period_ns,1.25
link_tracker,power_mw,37.7126
link_tracker,setup_slack_ns,0.06892
link_tracker,synth_cells,49097
link_tracker,timed_endpoints,66090
link_tracker,wire_length_um,581744
link_tracker_eco,bench_completion_interval_cycles,3.94
link_tracker_eco,bench_completion_latency_cycles,12.87
link_tracker_eco,bench_completion_wait_cycles,16.02
link_tracker_eco,bench_cycles,11176
link_tracker_eco,bench_random_completion_interval_cycles,5.52
link_tracker_eco,bench_request_interval_cycles,3.78
link_tracker_eco,bench_round_trip_ns,622.1
link_tracker_eco,bench_transmit_latency_ns,14
link_tracker_eco,bench_transmit_latency_worst_ns,16.8
link_tracker_eco,cell_area_um2,9884.22
link_tracker_eco,core_area_um2,23677.9
link_tracker_eco,die_area_um2,24361.4
link_tracker_eco,excepted_endpoints,32340
link_tracker_eco,exceptions,24
link_tracker_eco,hold_slack_ns,0.003122
link_tracker_eco,max_delays_ns,1.85
link_tracker_eco,period_ns,1.25
link_tracker_eco,power_mw,37.71
link_tracker_eco,setup_slack_ns,0.093369
link_tracker_eco,synth_cells,48484
link_tracker_eco,timed_endpoints,65956
link_tracker_eco,wire_length_um,576900
link_tracker_south,bench_completion_interval_cycles,3.96
link_tracker_south,bench_completion_latency_cycles,11.71
link_tracker_south,bench_completion_wait_cycles,13.06
link_tracker_south,bench_cycles,11311
link_tracker_south,bench_random_completion_interval_cycles,7.07
link_tracker_south,bench_request_interval_cycles,3.78
link_tracker_south,bench_round_trip_ns,622.9
link_tracker_south,bench_transmit_latency_ns,14
link_tracker_south,bench_transmit_latency_worst_ns,14.8
link_tracker_south,cell_area_um2,10015.4
link_tracker_south,core_area_um2,23677.9
link_tracker_south,die_area_um2,24361.4
link_tracker_south,excepted_endpoints,32522
link_tracker_south,exceptions,24
link_tracker_south,hold_slack_ns,0.007927
link_tracker_south,max_delays_ns,1.85
link_tracker_south,period_ns,1.25
link_tracker_south,power_mw,37.4016
link_tracker_south,setup_slack_ns,0.081631
link_tracker_south,synth_cells,49097
link_tracker_south,timed_endpoints,66190
link_tracker_south,wire_length_um,588624
