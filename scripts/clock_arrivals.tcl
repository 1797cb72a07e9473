source $::env(SETTINGS_FILE)
set out_dir $::env(OUT_DIR)

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

# DESIGN
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# OUTLINE AND CELLS
set listing [open $out_dir/cells.tsv w]
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $listing [format "%s\t%.4f\t%.4f\t%.4f\t%.4f" $name \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
set count [dict create]
set placed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr count $master
  if {[$inst isPlaced]} { dict incr placed $master }
}
dict for {master number} $count {
  set name [$master getName]
  set liberty_area 0.0
  if {$name in $macro_masters} {
    set liberty_area [get_property [lindex [get_lib_cells */$name] 0] area]
  }
  puts $listing [format "master\t%s\t%d\t%d\t%.4f\t%.4f\t%d\t%.4f" $name $number \
    [expr {[dict exists $placed $master] ? [dict get $placed $master] : 0}] \
    [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}] \
    [$master isBlock] $liberty_area]
}
puts $listing "end"
close $listing

# CONSTRAINTS
# The SDC is read as it is before the tree. Its reference pins only move the
# port budgets, which this check does not time, and choosing them after the
# tree costs two full timing runs.
set ::clock_tree_built 0
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set unannotated {}
set unannotated_clocks {}
if {$::env(SPEF_FILE) ne ""} {
  read_spef -corner slow $::env(SPEF_FILE)
  read_spef -corner fast $::env(SPEF_FILE)

  # Unloaded ports are left out of the SPEF, but a clock net must be in it.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} continue
    lappend unannotated $driver
    set pin [get_pins -quiet $driver]
    if {$driver in $clock_ports || ($pin ne "" && [get_property $pin is_clock])} {
      lappend unannotated_clocks $driver
    }
  }
} else {
  # Clock wires are estimated on the layer that the tree is routed on, as the
  # flow does, since the platform's default clock RC is far more resistive.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# CLOCK PINS
set pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macro_masters} continue
  lappend pins register $pin
}
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} { lappend pins gate $pin }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    set term [[$iterm getMTerm] getName]
    if {$term in $macro_clock_terms} { lappend pins macro [get_pins [$inst getName]/$term] }
  }
}

# ARRIVALS
# Each arrival is the rising edge's, midway between early and late, as the
# SDC's mean arrival counts it. A pin with no rising arrival is listed
# without one.
set listing [open $out_dir/arrivals.tsv w]
puts $listing [format "unannotated\t%d\t%d\t%s" [llength $unannotated] [llength $unannotated_clocks] \
  [join [lrange $unannotated_clocks 0 4] " "]]
foreach corner {slow fast} {
  foreach {kind pin} $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set found 0
    foreach {line clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      puts $listing [format "%s\t%s\t%s\t%.3f\t%s" $corner $kind $clock [expr {($early + $late) / 2.0}] [get_full_name $pin]]
      set found 1
    }
    if {!$found} { puts $listing [format "%s\t%s\t-\t-\t%s" $corner $kind [get_full_name $pin]] }
  }
}
puts $listing "end"
close $listing
