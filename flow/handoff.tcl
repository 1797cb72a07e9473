source [file join [file dirname [info script]] settings.tcl]
set design $::env(DESIGN)
set corner [string toupper $::env(HANDOFF_CORNER)]

# LIBRARIES
# One corner a session. With several corners loaded, the fast timing view
# takes the slow corner's clock-to-output delays and hides hold misses at
# the top. The macros have one typical view for every corner.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty [string map [list _SS_ _${corner}_] $lib] }

# DESIGN
read_db $::env(HANDOFF_DB)
source $platform/setRC.tcl

# ABSTRACT
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# NETLIST
if {[info exists ::env(HANDOFF_NETLIST)]} {
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_cells [$master getName] }
    }
  }
  write_verilog -remove_cells $physical_cells $::env(HANDOFF_NETLIST)
}

# PARASITICS
# The kit has one set of extraction rules, so the wires are the same at
# every corner and only the cells' delays differ.
if {[info exists ::env(HANDOFF_SPEF)]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(HANDOFF_SPEF)
  set spef $::env(HANDOFF_SPEF)
} elseif {[info exists ::env(HANDOFF_SPEF_IN)]} {
  set spef $::env(HANDOFF_SPEF_IN)
}
if {[info exists spef]} { read_spef $spef }

# CONSTRAINTS
# Port budgets count from the tree's mean arrival on extracted wires, as in
# sign-off. The wires are read again after the SDC, because its port loads
# are not timed until then.
if {[info exists ::env(HANDOFF_SDC_IN)]} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC_IN)
  set_propagated_clock [all_clocks]
  if {[info exists spef]} { read_spef $spef }
}
if {[info exists ::env(HANDOFF_SDC)]} {
  write_sdc $::env(HANDOFF_SDC)
}

# TIMING VIEW
if {[info exists ::env(HANDOFF_LIBERTY)]} {
  write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design $::env(HANDOFF_LIBERTY)
}
