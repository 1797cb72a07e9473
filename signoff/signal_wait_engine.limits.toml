kind = "block"
kit = "asap7"
cells = 160000                 # ceiling: twice the planned 80,000 placed cells

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # M8 and M9 carry the top's grid

[timing]
max_delay_ns = 0.8             # register-port handshake and reset inputs, one core_clk period

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# WEST: ack updates and credit return
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "credit_*"
modes = ["func"]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# NORTH: signal descriptors and wait requests
[[timing.port]]
name = "signal_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wait_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# EAST: wake-ups and word write-through
[[timing.port]]
name = "wake_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "word_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SOUTH: register port on cfg_clk, scan
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_acks_per_cycle"
min = 1.0

[[goal]]
figure = "bench_signals_per_cycle"
min = 1.0

[[goal]]
figure = "bench_waits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_ack_to_wake_cycles"
max = 12

# OUTLINE
# 344.79 x 229.77 um (1.5:1), fixed at RTL freeze, where synthesis fills it to 55%
[[goal]]
figure = "die_area_um2"
min = 79200
max = 79250

# EVERY PORT: drivers and loads
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
