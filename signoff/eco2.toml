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
  "_023920564000_", "_035421477361_", "_078457649737_", "_093479462863_",
  "_161161429986_", "_169020933217_", "_176996571179_", "_185239327351_",
  "_185606308465_", "_202630105280_", "_205546900978_", "_208960288652_",
  "_210313501733_", "_211446588147_", "_239010289699_", "_240573944850_",
  "_264142103625_", "_305693322458_", "_313642858427_", "_345598818043_",
  "_375013673889_", "_386761034718_", "_415992207311_", "_426073416091_",
  "_439680641253_", "_442495359403_", "_447029150559_", "_448551621505_",
  "_468061831641_", "_478466341749_", "_497292575588_", "_514885040481_",
  "_515157526069_", "_515939855575_", "_551180838806_", "_558409372592_",
  "_560695480107_", "_561131880998_", "_596862323999_", "_607544525659_",
  "_629941255168_", "_633175850389_", "_643920183513_", "_666492298840_",
  "_666661900281_", "_677406100997_", "_690166052888_", "_697700482168_",
  "_754114743519_", "_760840793724_", "_777742470019_", "_820874984333_",
  "_858470366096_", "_865344854682_", "_868931378445_", "_880309577607_",
  "_913641936107_", "_940529920534_", "_941426303634_", "_949766902882_",
  "_959755891034_", "_960800455269_", "_973167923700_", "_976447121126_",
  "_978134566315_", "_986350041810_", "rebuffer13777", "rebuffer1735",
  "rebuffer1736", "rebuffer25101", "rebuffer25102", "rebuffer25202",
  "rebuffer3505", "rebuffer7487", "rebuffer9413", "rebuffer9414",
  "rebuffer9537", "remap13405", "remap13418", "remap19945",
  "remap19946", "remap19947",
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
