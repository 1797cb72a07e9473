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
  "_003801539009_", "_007253896597_", "_025345356422_", "_084643677699_",
  "_087434819269_", "_123277386728_", "_130414935071_", "_152203030998_",
  "_169469904848_", "_181452504952_", "_199175800868_", "_212856015221_",
  "_224628107591_", "_247032520403_", "_255222485320_", "_256991602079_",
  "_258151065988_", "_259937459186_", "_264626937858_", "_282408203569_",
  "_284021515702_", "_314961630538_", "_316312817311_", "_335502144115_",
  "_338810559324_", "_341113864453_", "_345784776756_", "_424573649052_",
  "_425253799136_", "_441973683345_", "_490520818522_", "_517579697547_",
  "_519759696185_", "_520393800453_", "_528036588222_", "_530466885856_",
  "_565399173929_", "_595841405481_", "_603920831465_", "_622071588809_",
  "_636240698549_", "_654178710167_", "_694621255311_", "_728974862012_",
  "_745013107726_", "_756119893028_", "_760227562850_", "_791391386990_",
  "_803815381890_", "_810368503963_", "_846682245266_", "_887272487907_",
  "_898488875634_", "_911520666361_", "_921752993884_", "_923472185915_",
  "_927829513422_", "_936582728230_", "_948260299203_", "_955474934633_",
  "_974070638600_", "load_slew10382", "rebuffer10726", "rebuffer10727",
  "rebuffer11478", "rebuffer11479", "rebuffer11521", "rebuffer2576",
  "rebuffer2577", "rebuffer6456", "remap11174", "remap11176",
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
