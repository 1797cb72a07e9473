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
# against each new layout of the revision.
[frozen]
start = "build/flow/droute/signal_wait_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_registers.spill_flags[0]$_DFF_P_", "u_registers.spill_flags[1]$_DFF_P_", "u_registers.spill_flags[2]$_DFF_P_", "u_registers.spill_flags[3]$_DFF_P_",
  "_022044573763_", "_025384775043_", "_036506850138_", "_040022572676_",
  "_059072948288_", "_065057417293_", "_112260701366_", "_160698299308_",
  "_181055198477_", "_182388072177_", "_186264911754_", "_223353812262_",
  "_226120187069_", "_235156791481_", "_240573944850_", "_286735724049_",
  "_354823088921_", "_360989892899_", "_373919299784_", "_376213831697_",
  "_386883986318_", "_420360361046_", "_425253799136_", "_447076175257_",
  "_456419391528_", "_465163958520_", "_471452672276_", "_473741533402_",
  "_485137671982_", "_490312612321_", "_515194540670_", "_564245225637_",
  "_576909955623_", "_594522502794_", "_597373365211_", "_616321455321_",
  "_624269213480_", "_687479336377_", "_711267261416_", "_736562489087_",
  "_756526341425_", "_759138466756_", "_772630750366_", "_775861247818_",
  "_789965673956_", "_792007701850_", "_795770478115_", "_802259313205_",
  "_806033645893_", "_832393030461_", "_842587714742_", "_843426759300_",
  "_851002165554_", "_863957397567_", "_878055863907_", "_903243330039_",
  "_904940385264_", "_917931628274_", "_970077390044_", "rebuffer11214",
  "rebuffer12502", "rebuffer12503", "rebuffer2396", "rebuffer2397",
  "rebuffer46357", "rebuffer46552", "rebuffer6860", "remap20330",
  "remap20331",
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
