source $::env(SETTINGS_FILE)

# LIBRARIES AND LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
if {[string match *.odb $::env(LAYOUT)]} {
  read_db $::env(LAYOUT)
} else {
  read_def $::env(LAYOUT)
}

# MODE
# func and shift are the sign-off modes. flow is the SDC as the layout flow
# reads it, with scan_en free.
if {$::env(MODE) ne "flow"} { set ::env(SIGNOFF_MODE) $::env(MODE) }
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
switch -glob -- $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing {
    set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
  }
  *.spef { read_spef $::env(PARASITICS) }
  default { error "hold buffers: unknown parasitics '$::env(PARASITICS)'" }
}

# PATH KINDS
proc kind_of {pin} {
  if {[$pin is_top_level_port]} { return port }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { return sram }
  if {[$pin port_name] eq "SI"} { return scan }
  return register
}

proc hold_instance {pin} {
  if {[$pin is_top_level_port]} { return "" }
  set name [get_full_name [$pin instance]]
  if {[string match $::hold_pattern $name]} { return $name }
  return ""
}

# HOLD BUFFERS ON THEIR WORST EARLY PATHS
# For each buffer and corner, the worst early path through its output is
# found, and the delay of every run of hold buffers on it is taken off, from
# the first buffer's input to the pin after the run. What is left is the
# slack that the path would have without them.
set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
set out [open $::env(OUT) w]
puts $out [join {buffer master mode corner slack slack_without start start_kind end end_kind} "\t"]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $hold_pattern $name]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output "$name/[[$iterm getMTerm] getName]" }
  }
  foreach corner {slow fast} {
    set ends [find_timing_paths -path_delay min -through [get_pins $output] -corner $corner -group_path_count 1]
    if {![llength $ends]} {
      puts $out [join [list $name [[$inst getMaster] getName] $::env(MODE) $corner - - - - - -] "\t"]
      continue
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set removed 0.0
    set run_start ""
    set points [$end points]
    foreach point $points {
      set owner [hold_instance [$point pin]]
      if {$owner ne "" && $run_start eq ""} {
        set run_start [$point arrival]
      } elseif {$owner eq "" && $run_start ne ""} {
        set removed [expr {$removed + [$point arrival] - $run_start}]
        set run_start ""
      }
    }
    set without [expr {$slack - [sta::time_sta_ui $removed]}]
    set start_pin [[lindex $points 0] pin]
    set end_pin [[lindex $points end] pin]
    puts $out [join [list $name [[$inst getMaster] getName] $::env(MODE) $corner \
      [format %.2f $slack] [format %.2f $without] \
      [get_full_name $start_pin] [kind_of $start_pin] [get_full_name $end_pin] [kind_of $end_pin]] "\t"]
  }
}
puts $out "end"
close $out
