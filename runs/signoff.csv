name,figure,value
eco2,bench_ack_to_wake_cycles,11
eco2,bench_acks_per_cycle,0.971
eco2,bench_cycles,15705
eco2,bench_descriptors_per_cycle,0.998
eco2,bench_signals_per_cycle,0.97
eco2,bench_waits_per_cycle,1
eco2,bench_window_end_ns,7646
eco2,bench_window_start_ns,1092.4
eco2,cell_area_um2,17940.5
eco2,core_area_um2,79222.4
eco2,die_area_um2,79222.4
eco2,eco_cells_placed,183
eco2,excepted_endpoints,232
eco2,exceptions,16
eco2,hold_slack_ns,0.006877
eco2,max_delays_ns,0.8
eco2,period_ns,0.8
eco2,power_mw,248.274
eco2,setup_slack_ns,0.01071
eco2,synth_cells,89396
eco2,timed_endpoints,108374
eco2,wire_length_um,1.21227e+06
signal_wait_engine,bench_ack_to_wake_cycles,11
signal_wait_engine,bench_acks_per_cycle,0.971
signal_wait_engine,bench_cycles,15705
signal_wait_engine,bench_descriptors_per_cycle,0.998
signal_wait_engine,bench_signals_per_cycle,0.97
signal_wait_engine,bench_waits_per_cycle,1
signal_wait_engine,bench_window_end_ns,7646
signal_wait_engine,bench_window_start_ns,1092.4
signal_wait_engine,cell_area_um2,17930.1
signal_wait_engine,core_area_um2,79222.4
signal_wait_engine,die_area_um2,79222.4
signal_wait_engine,excepted_endpoints,232
signal_wait_engine,exceptions,16
signal_wait_engine,hold_slack_ns,0.006876
signal_wait_engine,max_delays_ns,0.8
signal_wait_engine,period_ns,0.8
signal_wait_engine,power_mw,248.251
signal_wait_engine,setup_slack_ns,0.01068
signal_wait_engine,synth_cells,90191
signal_wait_engine,timed_endpoints,108358
signal_wait_engine,wire_length_um,1.20898e+06
