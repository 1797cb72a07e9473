name,figure,value
signal_wait_engine,bench_ack_to_wake_cycles,11
signal_wait_engine,bench_acks_per_cycle,0.971
signal_wait_engine,bench_cycles,15705
signal_wait_engine,bench_descriptors_per_cycle,0.998
signal_wait_engine,bench_signals_per_cycle,0.97
signal_wait_engine,bench_waits_per_cycle,1
signal_wait_engine,bench_window_end_ns,7646
signal_wait_engine,bench_window_start_ns,1092.4
signal_wait_engine,cell_area_um2,17972.1
signal_wait_engine,core_area_um2,79222.4
signal_wait_engine,die_area_um2,79222.4
signal_wait_engine,hold_slack_ns,0.007238
signal_wait_engine,period_ns,0.8
signal_wait_engine,power_mw,248.812
signal_wait_engine,setup_slack_ns,0.005263
signal_wait_engine,synth_cells,90191
signal_wait_engine,wire_length_um,1.21954e+06
