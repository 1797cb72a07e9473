include = "signoff/block.toml"
design = "build/eco/eco1/design.json"

# The ack flush revision is the routed base with the patch of its changed
# RTL laid on by the ECO stage, then extracted by the final stage.
[files]
synth = "build/eco/eco1/synth/signal_wait_engine.v"
def = "build/eco/eco1/final/signal_wait_engine.def"
gds = "build/eco/eco1/final/signal_wait_engine.gds"

# FROZEN BASE
# Ports, pins, outline, placement and the clock tree are held to the routed
# base that the ECO stage starts from. The flush registers join existing
# clock leaves as new sinks of the tree. The other exceptions are removed
# cells, which placement counts: gates of the cones that the patch rebuilds,
# with the buffers and remapped gates that repair had added there. The list
# is printed by scripts/eco_frozen.py from the two routed layouts, and make
# checks it against each new layout of the revision. The revision is not
# laid out yet, because its patch exceeds the cell limit below, so the list
# is still empty and make runs only the checks of its RTL and testbench.
[frozen]
start = "build/flow/droute/signal_wait_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
]
reason = "the flush registers are new sinks of the clock tree, and the gates of the rebuilt cones are removed"

# CELL DISTURBANCE
[[goal]]
figure = "eco_cells_placed"
value = "cells_added + cells_moved"
max = 250

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["csr_write_data[9]", "csr_write_data[10]",
  "csr_write_data[11]", "csr_write_data[12]", "csr_write_data[13]",
  "csr_write_data[14]", "csr_write_data[15]", "csr_write_data[16]",
  "csr_write_data[17]", "csr_write_data[18]", "csr_write_data[19]",
  "csr_write_data[20]", "csr_write_data[21]", "csr_write_data[22]",
  "csr_write_data[23]", "csr_write_data[24]", "csr_write_data[25]",
  "csr_write_data[26]", "csr_write_data[27]", "csr_write_data[28]",
  "csr_write_data[29]", "csr_write_data[30]", "csr_write_data[31]",
  "wait_request[14]", "wait_request[15]", "signal_descriptor[45]",
  "signal_descriptor[46]", "signal_descriptor[47]"]
reason = "no register takes write data above bit 8, and the others are reserved fields of the descriptor and the wait request"
