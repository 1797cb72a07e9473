include = "signoff/block.toml"
design = "design.json"

[files]
synth = "build/flow/synth/signal_wait_engine.v"
def = "build/flow/final/signal_wait_engine.def"
gds = "build/flow/final/signal_wait_engine.gds"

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
