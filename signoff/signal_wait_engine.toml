include = "signoff/signal_wait_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/signal_wait_engine.v"
def = "build/flow/final/signal_wait_engine.def"
gds = "build/flow/final/signal_wait_engine.gds"

# MACROS
# The register file's shipped model has other ports than its views, and the
# fakeram models OR a write into the old word, so every macro takes the
# project's own model.
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# Macro powers are the specification's figures for the IR analysis.
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 1.5

# PORTS OUTSIDE THEIR MODE
# Scan ports are only shifted in the shift mode, but every port must be
# constrained in each mode. In func they get half a core_clk period, and in
# shift the functional ports get the shift budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ack_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "credit_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "signal_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "wait_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "wake_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "word_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test mode takes the resets from the ports, bypassing their synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request_level", "u_registers.acknowledge_level"]
reason = "four-phase register handshake, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.cfg_write", "u_registers.cfg_address", "u_registers.cfg_write_data", "u_registers.read_hold"]
reason = "held stable while the request or acknowledge level is high, captured behind the synchronized level"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ack_reserved", "wait_request[15:14]", "signal_descriptor[47:45]", "scan_in"]
reason = "ack_reserved is kept for the ack flush revision; the others are reserved fields, and scan_in is read only by the stitched chains"
