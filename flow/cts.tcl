set ::env(CLOCK_TREE_BUILT) 0
source [file join [file dirname [info script]] read_design.tcl]
set design $::env(DESIGN)
set out_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
file delete -force $out_dir/timing.rpt

# MACRO CLOCK PINS
# The SRAMs leave the tree builder's view, which would put them on a macro
# tree of their own, and are hung on the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_terms} continue
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "macro clock pins taken off the clock net: [llength $macro_clock_pins]"

# TREE
set cts_tool_args {}
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS)/cts.tcl }
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_leaf_size \
  -sink_clustering_max_diameter $clock_leaf_diameter \
  -sink_buffer_max_cap_derate $clock_leaf_load \
  {*}$cts_tool_args

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets a clock buffer beside its clock pins. Its input is chosen
# among the tree nets in sram_clocks.tcl, and chosen again on the global
# route's wires.
source [file join [file dirname [info script]] sram_clocks.tcl]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set tap_master [[ord::get_db] findMaster $macro_clock_tap]
set halo [expr {round(($macro_halo + 1.0) * $micron)}]
set count 0
foreach inst [lsort -unique [lmap iterm $macro_clock_pins { $iterm getInst }]] {
  set pins [lmap iterm $macro_clock_pins { expr {[$iterm getInst] eq $inst ? $iterm : [continue]} }]
  set box [$inst getBBox]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$count"]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_$count"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  foreach iterm $pins { $iterm connect $net }
  set tap [odb::dbInst_create $block $tap_master "sram_clock_tap_$count"]
  $tap setLocation $x $pin_y
  $tap setPlacementStatus PLACED
  set feed [odb::dbNet_create $block "sram_clock_feed_$count"]
  $feed setSigType CLOCK
  [$tap findITerm Y] connect $feed
  [$buffer findITerm A] connect $feed
  incr count
}
tune_sram_clocks placement $out_dir/macro_clocks.txt

# REPAIR
set_dont_use $slvt_cells
repair_design
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin
set_dont_use $slvt_cells
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells

# SLVT RECOVERY
source [file join [file dirname [info script]] vt_recovery.tcl]
recover_slvt $slvt_floor $slvt_budget

# LEGALIZE
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source [file join [file dirname [info script]] reports.tcl]

# RESULTS
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
