set ::env(CLOCK_TREE_BUILT) 1
source [file join [file dirname [info script]] read_design.tcl]
set design $::env(DESIGN)
set out_dir $::env(STAGE_DIR)
file delete -force $out_dir/timing.rpt

# RESULTS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_cells [$master getName] }
  }
}
write_verilog -remove_cells $physical_cells $out_dir/$design.v
write_sdc $out_dir/$design.sdc

# EXTRACTION
# Timing takes the extracted wires only once they are read back.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef $out_dir/$design.spef

# REPORTS
source [file join [file dirname [info script]] reports.tcl]
