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

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM gets a clock buffer beside its clock pins, fed from the tree net
# whose arrival there brings the SRAM closest to the registers' mean less the
# lead. Only nets that feed further buffers are candidates, since a leaf net
# with a buffer behind it would clock the SRAM after the registers. The
# choice is made on an estimate and then corrected twice by the arrival
# measured at each SRAM.
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master]}
}

set core_net [[$block findBTerm core_clk] getNet]
set tree_nets {}
set pending [list $core_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set feeds_buffer 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_tree_cell $inst]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
        set feeds_buffer 1
      }
    }
  }
  if {$feeds_buffer && $net ne $core_net} { lappend tree_nets $net }
}

set candidates {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lassign [$iterm getAvgXY] found x y
      lappend candidates [list $net $x $y [slow_arrival $pin]]
    }
  }
}
set mean [mean_clock_arrival core_clk slow]
set target [expr {$mean - $macro_clock_lead}]
puts [format "tree nets above the leaves: %d, mean register arrival %.1f ps, SRAM target %.1f ps" \
  [llength $candidates] $mean $target]

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set halo [expr {round(($macro_halo + 1.0) * $micron)}]
set sram_clocks {}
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
  lappend sram_clocks [list $inst $buffer $x $pin_y [lindex $pins 0]]
  incr count
}

set correction [dict create]
foreach round {0 1 2} {
  foreach entry $sram_clocks {
    lassign $entry inst buffer x y first_pin
    set offset [expr {[dict exists $correction $inst] ? [dict get $correction $inst] : 0.0}]
    set best {}
    set best_error Inf
    foreach candidate $candidates {
      lassign $candidate net driver_x driver_y arrival
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($micron)}]
      if {$distance > $macro_clock_reach} continue
      set estimate [expr {$arrival + $macro_clock_wire * $distance + $macro_clock_stage + $offset}]
      set error [expr {abs($estimate - $target) + 0.02 * $distance}]
      if {$error < $best_error} {
        set best_error $error
        set best [list $net $estimate]
      }
    }
    if {$best eq ""} { error "no tree net within $macro_clock_reach um of [$inst getName]" }
    lassign $best net estimate
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    dict set estimates $inst [expr {$estimate - $offset}]
  }
  estimate_parasitics -placement
  foreach entry $sram_clocks {
    lassign $entry inst buffer x y first_pin
    set pin [get_pins [$inst getName]/[[$first_pin getMTerm] getName]]
    dict set correction $inst [expr {[slow_arrival $pin] - [dict get $estimates $inst]}]
  }
}

set listing [open $out_dir/macro_clocks.txt w]
foreach iterm $macro_clock_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts $listing [format "%8.1f  %s" [expr {[slow_arrival $pin] - $mean}] [get_full_name $pin]]
}
close $listing

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source [file join [file dirname [info script]] reports.tcl]

# RESULTS
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
