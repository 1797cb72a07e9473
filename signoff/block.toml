include = "signoff/signal_wait_engine.limits.toml"
# The timing audits of the routed block take about 100 minutes, longer
# than the default time-out of 60, so every tool's time-out is tripled.
patience = 3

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

# Feed points are the bumps of the integration notes, one every 50 um along
# each M9 strap of the rail, never the whole strap. Each bump is fed at five
# points along the 16 um of strap under its pad.
sources.VDD = [
  ["M9", 37.5, 14.0], ["M9", 37.5, 17.0], ["M9", 37.5, 20.0], ["M9", 37.5, 23.0], ["M9", 37.5, 26.0],
  ["M9", 37.5, 64.0], ["M9", 37.5, 67.0], ["M9", 37.5, 70.0], ["M9", 37.5, 73.0], ["M9", 37.5, 76.0],
  ["M9", 37.5, 114.0], ["M9", 37.5, 117.0], ["M9", 37.5, 120.0], ["M9", 37.5, 123.0], ["M9", 37.5, 126.0],
  ["M9", 37.5, 164.0], ["M9", 37.5, 167.0], ["M9", 37.5, 170.0], ["M9", 37.5, 173.0], ["M9", 37.5, 176.0],
  ["M9", 37.5, 214.0], ["M9", 37.5, 217.0], ["M9", 37.5, 220.0], ["M9", 37.5, 223.0], ["M9", 37.5, 226.0],
  ["M9", 87.5, 14.0], ["M9", 87.5, 17.0], ["M9", 87.5, 20.0], ["M9", 87.5, 23.0], ["M9", 87.5, 26.0],
  ["M9", 87.5, 64.0], ["M9", 87.5, 67.0], ["M9", 87.5, 70.0], ["M9", 87.5, 73.0], ["M9", 87.5, 76.0],
  ["M9", 87.5, 114.0], ["M9", 87.5, 117.0], ["M9", 87.5, 120.0], ["M9", 87.5, 123.0], ["M9", 87.5, 126.0],
  ["M9", 87.5, 164.0], ["M9", 87.5, 167.0], ["M9", 87.5, 170.0], ["M9", 87.5, 173.0], ["M9", 87.5, 176.0],
  ["M9", 87.5, 214.0], ["M9", 87.5, 217.0], ["M9", 87.5, 220.0], ["M9", 87.5, 223.0], ["M9", 87.5, 226.0],
  ["M9", 137.5, 14.0], ["M9", 137.5, 17.0], ["M9", 137.5, 20.0], ["M9", 137.5, 23.0], ["M9", 137.5, 26.0],
  ["M9", 137.5, 64.0], ["M9", 137.5, 67.0], ["M9", 137.5, 70.0], ["M9", 137.5, 73.0], ["M9", 137.5, 76.0],
  ["M9", 137.5, 114.0], ["M9", 137.5, 117.0], ["M9", 137.5, 120.0], ["M9", 137.5, 123.0], ["M9", 137.5, 126.0],
  ["M9", 137.5, 164.0], ["M9", 137.5, 167.0], ["M9", 137.5, 170.0], ["M9", 137.5, 173.0], ["M9", 137.5, 176.0],
  ["M9", 137.5, 214.0], ["M9", 137.5, 217.0], ["M9", 137.5, 220.0], ["M9", 137.5, 223.0], ["M9", 137.5, 226.0],
  ["M9", 187.5, 14.0], ["M9", 187.5, 17.0], ["M9", 187.5, 20.0], ["M9", 187.5, 23.0], ["M9", 187.5, 26.0],
  ["M9", 187.5, 64.0], ["M9", 187.5, 67.0], ["M9", 187.5, 70.0], ["M9", 187.5, 73.0], ["M9", 187.5, 76.0],
  ["M9", 187.5, 114.0], ["M9", 187.5, 117.0], ["M9", 187.5, 120.0], ["M9", 187.5, 123.0], ["M9", 187.5, 126.0],
  ["M9", 187.5, 164.0], ["M9", 187.5, 167.0], ["M9", 187.5, 170.0], ["M9", 187.5, 173.0], ["M9", 187.5, 176.0],
  ["M9", 187.5, 214.0], ["M9", 187.5, 217.0], ["M9", 187.5, 220.0], ["M9", 187.5, 223.0], ["M9", 187.5, 226.0],
  ["M9", 237.5, 14.0], ["M9", 237.5, 17.0], ["M9", 237.5, 20.0], ["M9", 237.5, 23.0], ["M9", 237.5, 26.0],
  ["M9", 237.5, 64.0], ["M9", 237.5, 67.0], ["M9", 237.5, 70.0], ["M9", 237.5, 73.0], ["M9", 237.5, 76.0],
  ["M9", 237.5, 114.0], ["M9", 237.5, 117.0], ["M9", 237.5, 120.0], ["M9", 237.5, 123.0], ["M9", 237.5, 126.0],
  ["M9", 237.5, 164.0], ["M9", 237.5, 167.0], ["M9", 237.5, 170.0], ["M9", 237.5, 173.0], ["M9", 237.5, 176.0],
  ["M9", 237.5, 214.0], ["M9", 237.5, 217.0], ["M9", 237.5, 220.0], ["M9", 237.5, 223.0], ["M9", 237.5, 226.0],
  ["M9", 287.5, 14.0], ["M9", 287.5, 17.0], ["M9", 287.5, 20.0], ["M9", 287.5, 23.0], ["M9", 287.5, 26.0],
  ["M9", 287.5, 64.0], ["M9", 287.5, 67.0], ["M9", 287.5, 70.0], ["M9", 287.5, 73.0], ["M9", 287.5, 76.0],
  ["M9", 287.5, 114.0], ["M9", 287.5, 117.0], ["M9", 287.5, 120.0], ["M9", 287.5, 123.0], ["M9", 287.5, 126.0],
  ["M9", 287.5, 164.0], ["M9", 287.5, 167.0], ["M9", 287.5, 170.0], ["M9", 287.5, 173.0], ["M9", 287.5, 176.0],
  ["M9", 287.5, 214.0], ["M9", 287.5, 217.0], ["M9", 287.5, 220.0], ["M9", 287.5, 223.0], ["M9", 287.5, 226.0],
  ["M9", 337.5, 14.0], ["M9", 337.5, 17.0], ["M9", 337.5, 20.0], ["M9", 337.5, 23.0], ["M9", 337.5, 26.0],
  ["M9", 337.5, 64.0], ["M9", 337.5, 67.0], ["M9", 337.5, 70.0], ["M9", 337.5, 73.0], ["M9", 337.5, 76.0],
  ["M9", 337.5, 114.0], ["M9", 337.5, 117.0], ["M9", 337.5, 120.0], ["M9", 337.5, 123.0], ["M9", 337.5, 126.0],
  ["M9", 337.5, 164.0], ["M9", 337.5, 167.0], ["M9", 337.5, 170.0], ["M9", 337.5, 173.0], ["M9", 337.5, 176.0],
  ["M9", 337.5, 214.0], ["M9", 337.5, 217.0], ["M9", 337.5, 220.0], ["M9", 337.5, 223.0], ["M9", 337.5, 226.0],
]
sources.VSS = [
  ["M9", 12.5, 14.0], ["M9", 12.5, 17.0], ["M9", 12.5, 20.0], ["M9", 12.5, 23.0], ["M9", 12.5, 26.0],
  ["M9", 12.5, 64.0], ["M9", 12.5, 67.0], ["M9", 12.5, 70.0], ["M9", 12.5, 73.0], ["M9", 12.5, 76.0],
  ["M9", 12.5, 114.0], ["M9", 12.5, 117.0], ["M9", 12.5, 120.0], ["M9", 12.5, 123.0], ["M9", 12.5, 126.0],
  ["M9", 12.5, 164.0], ["M9", 12.5, 167.0], ["M9", 12.5, 170.0], ["M9", 12.5, 173.0], ["M9", 12.5, 176.0],
  ["M9", 12.5, 214.0], ["M9", 12.5, 217.0], ["M9", 12.5, 220.0], ["M9", 12.5, 223.0], ["M9", 12.5, 226.0],
  ["M9", 62.5, 14.0], ["M9", 62.5, 17.0], ["M9", 62.5, 20.0], ["M9", 62.5, 23.0], ["M9", 62.5, 26.0],
  ["M9", 62.5, 64.0], ["M9", 62.5, 67.0], ["M9", 62.5, 70.0], ["M9", 62.5, 73.0], ["M9", 62.5, 76.0],
  ["M9", 62.5, 114.0], ["M9", 62.5, 117.0], ["M9", 62.5, 120.0], ["M9", 62.5, 123.0], ["M9", 62.5, 126.0],
  ["M9", 62.5, 164.0], ["M9", 62.5, 167.0], ["M9", 62.5, 170.0], ["M9", 62.5, 173.0], ["M9", 62.5, 176.0],
  ["M9", 62.5, 214.0], ["M9", 62.5, 217.0], ["M9", 62.5, 220.0], ["M9", 62.5, 223.0], ["M9", 62.5, 226.0],
  ["M9", 112.5, 14.0], ["M9", 112.5, 17.0], ["M9", 112.5, 20.0], ["M9", 112.5, 23.0], ["M9", 112.5, 26.0],
  ["M9", 112.5, 64.0], ["M9", 112.5, 67.0], ["M9", 112.5, 70.0], ["M9", 112.5, 73.0], ["M9", 112.5, 76.0],
  ["M9", 112.5, 114.0], ["M9", 112.5, 117.0], ["M9", 112.5, 120.0], ["M9", 112.5, 123.0], ["M9", 112.5, 126.0],
  ["M9", 112.5, 164.0], ["M9", 112.5, 167.0], ["M9", 112.5, 170.0], ["M9", 112.5, 173.0], ["M9", 112.5, 176.0],
  ["M9", 112.5, 214.0], ["M9", 112.5, 217.0], ["M9", 112.5, 220.0], ["M9", 112.5, 223.0], ["M9", 112.5, 226.0],
  ["M9", 162.5, 14.0], ["M9", 162.5, 17.0], ["M9", 162.5, 20.0], ["M9", 162.5, 23.0], ["M9", 162.5, 26.0],
  ["M9", 162.5, 64.0], ["M9", 162.5, 67.0], ["M9", 162.5, 70.0], ["M9", 162.5, 73.0], ["M9", 162.5, 76.0],
  ["M9", 162.5, 114.0], ["M9", 162.5, 117.0], ["M9", 162.5, 120.0], ["M9", 162.5, 123.0], ["M9", 162.5, 126.0],
  ["M9", 162.5, 164.0], ["M9", 162.5, 167.0], ["M9", 162.5, 170.0], ["M9", 162.5, 173.0], ["M9", 162.5, 176.0],
  ["M9", 162.5, 214.0], ["M9", 162.5, 217.0], ["M9", 162.5, 220.0], ["M9", 162.5, 223.0], ["M9", 162.5, 226.0],
  ["M9", 212.5, 14.0], ["M9", 212.5, 17.0], ["M9", 212.5, 20.0], ["M9", 212.5, 23.0], ["M9", 212.5, 26.0],
  ["M9", 212.5, 64.0], ["M9", 212.5, 67.0], ["M9", 212.5, 70.0], ["M9", 212.5, 73.0], ["M9", 212.5, 76.0],
  ["M9", 212.5, 114.0], ["M9", 212.5, 117.0], ["M9", 212.5, 120.0], ["M9", 212.5, 123.0], ["M9", 212.5, 126.0],
  ["M9", 212.5, 164.0], ["M9", 212.5, 167.0], ["M9", 212.5, 170.0], ["M9", 212.5, 173.0], ["M9", 212.5, 176.0],
  ["M9", 212.5, 214.0], ["M9", 212.5, 217.0], ["M9", 212.5, 220.0], ["M9", 212.5, 223.0], ["M9", 212.5, 226.0],
  ["M9", 262.5, 14.0], ["M9", 262.5, 17.0], ["M9", 262.5, 20.0], ["M9", 262.5, 23.0], ["M9", 262.5, 26.0],
  ["M9", 262.5, 64.0], ["M9", 262.5, 67.0], ["M9", 262.5, 70.0], ["M9", 262.5, 73.0], ["M9", 262.5, 76.0],
  ["M9", 262.5, 114.0], ["M9", 262.5, 117.0], ["M9", 262.5, 120.0], ["M9", 262.5, 123.0], ["M9", 262.5, 126.0],
  ["M9", 262.5, 164.0], ["M9", 262.5, 167.0], ["M9", 262.5, 170.0], ["M9", 262.5, 173.0], ["M9", 262.5, 176.0],
  ["M9", 262.5, 214.0], ["M9", 262.5, 217.0], ["M9", 262.5, 220.0], ["M9", 262.5, 223.0], ["M9", 262.5, 226.0],
  ["M9", 312.5, 14.0], ["M9", 312.5, 17.0], ["M9", 312.5, 20.0], ["M9", 312.5, 23.0], ["M9", 312.5, 26.0],
  ["M9", 312.5, 64.0], ["M9", 312.5, 67.0], ["M9", 312.5, 70.0], ["M9", 312.5, 73.0], ["M9", 312.5, 76.0],
  ["M9", 312.5, 114.0], ["M9", 312.5, 117.0], ["M9", 312.5, 120.0], ["M9", 312.5, 123.0], ["M9", 312.5, 126.0],
  ["M9", 312.5, 164.0], ["M9", 312.5, 167.0], ["M9", 312.5, 170.0], ["M9", 312.5, 173.0], ["M9", 312.5, 176.0],
  ["M9", 312.5, 214.0], ["M9", 312.5, 217.0], ["M9", 312.5, 220.0], ["M9", 312.5, 223.0], ["M9", 312.5, 226.0],
]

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
scheme = "synchroniser"
from = ["u_registers.request_level", "u_registers.acknowledge_level"]
reason = "four-phase register handshake, each level through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.cfg_write", "u_registers.cfg_address", "u_registers.cfg_write_data", "u_registers.read_hold"]
reason = "held stable while the request or acknowledge level is high, captured behind the synchronized level"

# SCAN
# The RTL has the scan ports, with scan_out tied low. The layout flow swaps
# in scan flops, stitches the chains and gates each scan_out with test_mode,
# so the netlists are compared with scan and test mode held off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and scan-out gates are added by the layout flow"

