+incdir+tb
tb/signal_wait_engine_tb.sv
