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
# against each new layout of the revision. This list comes from the stage's
# layout on the base of commit f93b134. On the current base the stage misses
# setup, so the revision is not laid out and the list is not checked.
[frozen]
start = "build/flow/droute/signal_wait_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_registers.spill_flags[0]$_DFF_P_", "u_registers.spill_flags[1]$_DFF_P_", "u_registers.spill_flags[2]$_DFF_P_", "u_registers.spill_flags[3]$_DFF_P_",
  "_102647075876_", "_125194115398_", "_125638011374_", "_130414935071_",
  "_147465354259_", "_161297607777_", "_174196685243_", "_177159605714_",
  "_204500668527_", "_218089203533_", "_224658816194_", "_230550827986_",
  "_230742158292_", "_240842383785_", "_247032520403_", "_247621694320_",
  "_252038468170_", "_259937459186_", "_278115908730_", "_313600332025_",
  "_399567694158_", "_402751896381_", "_411876488333_", "_419191774699_",
  "_425253799136_", "_453480805274_", "_478451200937_", "_522725139008_",
  "_530466885856_", "_535634783829_", "_557200576071_", "_561333431302_",
  "_562566306443_", "_565909742749_", "_613618002454_", "_618282019026_",
  "_654178710167_", "_682561133869_", "_707456862272_", "_719364587712_",
  "_733677745824_", "_753789148942_", "_780971937146_", "_807589414210_",
  "_814515903382_", "_822223193391_", "_827375971650_", "_827572689365_",
  "_867162629861_", "_869522927965_", "_871461317575_", "_912310024118_",
  "_946244972851_", "_974070638600_", "_980069402073_", "_993675304795_",
  "rebuffer1060", "rebuffer12097", "rebuffer13327", "rebuffer13328",
  "rebuffer18", "rebuffer19920", "rebuffer19921", "rebuffer20002",
  "rebuffer20003", "rebuffer22700", "rebuffer23118", "rebuffer2384",
  "rebuffer325", "rebuffer3321", "rebuffer3322", "rebuffer343",
  "rebuffer344", "rebuffer3461", "rebuffer7020", "rebuffer94",
  "remap12964", "remap12977", "remap14100", "remap14108",
  "remap14119", "remap14120", "remap14132", "remap14133",
  "remap14134", "remap15497", "remap15498", "remap15509",
  "remap18916", "remap18917", "remap18918", "remap18919",
  "remap18921", "remap18922", "remap18934",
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
