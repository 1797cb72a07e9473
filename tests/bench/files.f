tb/bench_pkg.sv
tb/reference_model.sv
tb/stream_source.sv
tb/stream_sink.sv
tb/transport_model.sv
tb/register_driver.sv
tests/bench/fence_recheck_tb.sv
