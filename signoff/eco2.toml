include = "signoff/block.toml"
design = "build/eco/eco2/design.json"

# The spill flag revision is the routed base with the patch of its changed
# RTL laid on by the ECO stage, then extracted by the final stage.
[files]
synth = "build/eco/eco2/synth/signal_wait_engine.v"
def = "build/eco/eco2/final/signal_wait_engine.def"
gds = "build/eco/eco2/final/signal_wait_engine.gds"

# FROZEN BASE
# Ports, pins, outline, placement and the clock tree are held to the routed
# base that the ECO stage starts from. The spill flag registers join existing
# clock leaves as new sinks of the tree. The other exceptions are removed
# cells, which placement counts: the gates that fed only the data inputs of
# read_hold bits 0 to 3, whose cones the patch rebuilds, with the buffers and
# remapped gates that repair had added there. The list is printed by
# scripts/eco_frozen.py from the two routed layouts, and make checks it
# against each new layout of the revision. Gates that the stage gives a
# faster threshold voltage keep their place and count as resized.
[frozen]
start = "build/flow/droute/signal_wait_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_registers.spill_flags[0]$_DFF_P_", "u_registers.spill_flags[1]$_DFF_P_", "u_registers.spill_flags[2]$_DFF_P_", "u_registers.spill_flags[3]$_DFF_P_",
  "_006491683004_", "_068226408763_", "_073743797875_", "_079070958247_",
  "_089771141311_", "_121482470862_", "_145484064205_", "_159506384744_",
  "_171226567382_", "_205199299205_", "_213101111422_", "_226033678210_",
  "_235503352731_", "_250173180511_", "_254981656911_", "_259937459186_",
  "_269331547113_", "_269756104133_", "_286068272906_", "_286735724049_",
  "_287709684026_", "_302300137129_", "_313600332025_", "_355136644302_",
  "_357025773218_", "_360192710930_", "_450168923790_", "_455257487095_",
  "_456193861589_", "_468229155516_", "_484365159414_", "_530466885856_",
  "_584729987936_", "_598546040716_", "_606761089511_", "_635435354029_",
  "_641828264406_", "_654382097292_", "_671022305297_", "_704640193883_",
  "_724126200342_", "_726167575197_", "_735765758280_", "_796936610707_",
  "_804303407196_", "_826745527324_", "_828546825689_", "_846385932606_",
  "_849105539024_", "_860947236018_", "_865707533641_", "_886222624189_",
  "_896849348501_", "_910513193448_", "_927351076847_", "_948260299203_",
  "_960387694984_", "_973226252492_", "_986172324047_", "rebuffer12831",
  "rebuffer12832", "rebuffer52895", "rebuffer6886", "rebuffer7245",
  "rebuffer8042",
]
reason = "the spill flag registers are new sinks of the clock tree, and the gates of the replaced read_hold cones are removed"

# CELL DISTURBANCE
[[goal]]
figure = "eco_cells_placed"
value = "cells_added + cells_moved"
max = 250

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ack_reserved", "csr_write_data[9]", "csr_write_data[10]",
  "csr_write_data[11]", "csr_write_data[12]", "csr_write_data[13]",
  "csr_write_data[14]", "csr_write_data[15]", "csr_write_data[16]",
  "csr_write_data[17]", "csr_write_data[18]", "csr_write_data[19]",
  "csr_write_data[20]", "csr_write_data[21]", "csr_write_data[22]",
  "csr_write_data[23]", "csr_write_data[24]", "csr_write_data[25]",
  "csr_write_data[26]", "csr_write_data[27]", "csr_write_data[28]",
  "csr_write_data[29]", "csr_write_data[30]", "csr_write_data[31]",
  "wait_request[14]", "wait_request[15]", "signal_descriptor[45]",
  "signal_descriptor[46]", "signal_descriptor[47]"]
reason = "ack_reserved is kept for the ack flush revision, no register takes write data above bit 8, and the others are reserved fields of the descriptor and the wait request"
