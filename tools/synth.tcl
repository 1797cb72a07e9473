set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The slow corner sets the netlist. LVT comes first and gives the flops and
# buffers; the RVT buffers are read for the port drivers that the SDC names.
# The macro views are in ns and pF, so they come last.
foreach group {AO INVBUF OA SIMPLE SEQ} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
read_liberty [lmap macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} { file join $lib_dir $macro.lib }]

# CELLS
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which the layout swaps
# for SDFH. Clock gates stay as the RTL instantiates them, and no others are
# inferred. The RVT cells serve only as port drivers here.
set_dont_use {
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
  DFFHQx4_ASAP7_75t_*
  DFFLQx4_ASAP7_75t_*
  DFFASRHQNx1_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  ICG*_ASAP7_75t_*
  *_ASAP7_75t_R
}

# REGISTERS
# Registers keep their names and their polarity, so that sign-off can pair
# them with the RTL and the scan chains can be traced.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The fence keeps its 512 tail records (5,632 bits) in flops, above the
# default limit for arrays built from registers.
set_memory_limit 8192
read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesis aims at 720 ps, holding about 80 ps of the period back for the
# wires that placement adds, because spare slack would otherwise go to area.
# The SDC keeps its 25 ps of setup uncertainty for layout and sign-off.
set_layout_estimate -no_port_buffers -figures {aim 0.9}

# Names of made-up gates and nets follow what they compute, and the choices
# are kept, so that a later change of the RTL can be synthesized alike and
# laid onto the routed database as a patch.
# SYNTH_LIKE names the choices of the base synthesis for an ECO. Its
# unchanged operators are then built as they were in the base.
set like_args {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  if {![file readable $::env(SYNTH_LIKE)]} { error "synthesis: no choices file $::env(SYNTH_LIKE)" }
  set like_args [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort medium -content_names {*}$like_args

# RESULTS
report_results > $out_dir/results.txt
report_choices > $out_dir/choices.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 -format end > $out_dir/ends.txt
report_checks -path_count 5 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
