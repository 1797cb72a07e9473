name,figure,value
eco2,bench_ack_to_wake_cycles,11
eco2,bench_acks_per_cycle,0.97
eco2,bench_cycles,14755
eco2,bench_descriptors_per_cycle,1
eco2,bench_signals_per_cycle,0.97
eco2,bench_waits_per_cycle,1
eco2,bench_window_end_ns,7646
eco2,bench_window_start_ns,1092.4
eco2,cell_area_um2,18800.3
eco2,core_area_um2,79222.4
eco2,die_area_um2,79222.4
eco2,eco_cells_placed,163
eco2,excepted_endpoints,234
eco2,exceptions,16
eco2,hold_slack_ns,0.008052
eco2,max_delays_ns,0.8
eco2,period_ns,0.8
eco2,power_mw,251.633
eco2,setup_slack_ns,0.004203
eco2,synth_cells,97241
eco2,timed_endpoints,110573
eco2,wire_length_um,1.2883e+06
signal_wait_engine,bench_ack_to_wake_cycles,11
signal_wait_engine,bench_acks_per_cycle,0.97
signal_wait_engine,bench_cycles,14755
signal_wait_engine,bench_descriptors_per_cycle,1
signal_wait_engine,bench_signals_per_cycle,0.97
signal_wait_engine,bench_waits_per_cycle,1
signal_wait_engine,bench_window_end_ns,7646
signal_wait_engine,bench_window_start_ns,1092.4
signal_wait_engine,cell_area_um2,18791.3
signal_wait_engine,core_area_um2,79222.4
signal_wait_engine,die_area_um2,79222.4
signal_wait_engine,excepted_endpoints,234
signal_wait_engine,exceptions,16
signal_wait_engine,hold_slack_ns,0.008052
signal_wait_engine,max_delays_ns,0.8
signal_wait_engine,period_ns,0.8
signal_wait_engine,power_mw,251.619
signal_wait_engine,setup_slack_ns,0.004029
signal_wait_engine,synth_cells,96756
signal_wait_engine,timed_endpoints,110557
signal_wait_engine,wire_length_um,1.28494e+06
