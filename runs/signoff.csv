name,figure,value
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
