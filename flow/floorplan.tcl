source [file join [file dirname [info script]] settings.tcl]
set design $::env(DESIGN)
set out_dir $::env(FLOORPLAN_DIR)
file mkdir $out_dir

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells

# OUTLINE
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_master $found }
}
set core_width [expr {$core_sites * [$site_master getWidth] / double($micron)}]
set core_height [expr {$core_rows * [$site_master getHeight] / double($micron)}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $platform/openRoad/make_tracks.tcl

# MACRO GROUPS
# Macros are found by master and by the unit in their name. Within a group
# they are taken in name order, so that B0 to B2 and W0, W1 follow the RTL.
set table {}
set queue {}
set buckets {}
set words {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![[$inst getMaster] isBlock]} continue
  if {[string match *u_fence* $name]} {
    switch $master {
      fakeregfile_128x64 { lappend table $inst }
      fakeram_256x128 { lappend queue $inst }
      default { error "unexpected macro $name ($master) in the fence" }
    }
  } elseif {[regexp {g_lane[^0-9]*([0-9]+)} $name -> lane]} {
    switch $master {
      fakeram_256x128 { dict lappend buckets $lane $inst }
      fakeram_256x64 { dict lappend words $lane $inst }
      default { error "unexpected macro $name ($master) in lane $lane" }
    }
  } else {
    error "macro $name ($master) belongs to no known unit"
  }
}
set lanes [lsort -integer [dict keys $buckets]]
if {[llength $table] != 4 || [llength $queue] != 4} {
  error "the fence has [llength $table] table and [llength $queue] queue macros, 4 each expected"
}
foreach lane $lanes {
  if {[llength [dict get $buckets $lane]] * [llength $lanes] != 12 || [llength [dict get $words $lane]] * [llength $lanes] != 8} {
    error "lane $lane has the wrong number of macros"
  }
}

# SLICES
# Each slice holds three bucket macros and two word macros, so a lane has one
# slice with four lanes and two with two. Slices share the width east of the
# fence, so that the last slice's right column is flush with the east edge.
set slices {}
foreach lane $lanes {
  set lane_buckets [dict get $buckets $lane]
  set lane_words [dict get $words $lane]
  for {set first 0} {$first < [llength $lane_buckets]} {incr first 3} {
    set part [expr {$first / 3}]
    lappend slices [list $lane [lrange $lane_buckets $first [expr {$first + 2}]] [lrange $lane_words [expr {2 * $part}] [expr {2 * $part + 1}]]]
  }
}
set slice_width [expr {round(($core_width - $fence_width) / [llength $slices] * 1000) / 1000.0}]
set fence_width [expr {$core_width - [llength $slices] * $slice_width}]
proc macro_width {inst} { expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc macro_height {inst} { expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Stacks a column from the south edge or from a given height, with one
# orientation for the column or one for each macro from the bottom. R0 puts
# the pins on the west side, MY on the east side, and MX turns a macro
# upside down. Stacked macros keep one row apart, because a wire to a pin at
# the bottom edge of one macro breaks M4 spacing to the macro below when
# they abut.
# Mirrored upside down, the pins fall half an M4 track off the grid, so
# such a macro is moved up by half a track and the macro above it by the
# other half. The router finds no access point on a pin between tracks.
proc place_column {insts x orientations {y 0.0}} {
  upvar #0 macro_stack_gap gap
  set pitch 0.048
  set macro_total 0.0
  set index 0
  foreach inst $insts {
    set orientation [lindex $orientations [expr {min($index, [llength $orientations] - 1)}]]
    set offset [expr {$orientation eq "MX" ? $pitch / 2 : 0.0}]
    set y [expr {ceil(round(($y - $offset) / $pitch * 1000) / 1000.0) * $pitch + $offset}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr index
    set y [expr {$y + [macro_height $inst] + $gap}]
    set macro_total [expr {$macro_total + [macro_height $inst]}]
  }
  return $macro_total
}

# FENCE COLUMNS
# The table faces the ack logic at the west pins. Its lower two banks stand
# upside down, so that the read pins of all four lie within 80 um, and the
# column is lifted 64 rows so that their middle meets that of the west pin
# span, where the ack logic gathers. Upright on the south edge, the lowest
# bank's read data ran 63 um to the ack logic.
# The queue columns face each other across the walker, and the east one
# abuts lane 0 back to back.
set table_x $ack_width
set table_lift 17.28
place_column $table $table_x {MX MX R0 R0} $table_lift
set queue_west_x [expr {$table_x + [macro_width [lindex $table 0]]}]
place_column [lrange $queue 0 1] $queue_west_x MY
set queue_east_x [expr {$fence_width - [macro_width [lindex $queue 2]]}]
place_column [lrange $queue 2 3] $queue_east_x R0

# LANE COLUMNS
# B0 and B1 face east into the lane channel, B2 and the two word macros face
# west into it.
set slice_x $fence_width
foreach slice $slices {
  lassign $slice lane slice_buckets slice_words
  set left [lrange $slice_buckets 0 1]
  set right [concat [lrange $slice_buckets 2 end] $slice_words]
  set left_top [place_column $left $slice_x MY]
  set right_x [expr {$slice_x + $slice_width - [macro_width [lindex $right 0]]}]
  set right_top [place_column $right $right_x R0]
  if {abs($left_top - $column_height) > 0.001 || abs($right_top - $column_height) > 0.001} {
    error "lane $lane columns hold $left_top and $right_top um of macros, not $column_height"
  }
  set slice_x [expr {$slice_x + $slice_width}]
}
puts [format "core %.3f x %.3f um, fence %.3f um, slices %.3f um" $core_width $core_height $fence_width $slice_width]

# EDGE RULE
# A macro either touches a core edge or keeps a full tap row to it.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set gaps [list [$box xMin] [$box yMin] [expr {round($core_width * $micron) - [$box xMax]}] [expr {round($core_height * $micron) - [$box yMax]}]]
  foreach gap $gaps {
    if {$gap > 0 && $gap < $edge_clearance * $micron} {
      error "[$inst getName] is [expr {$gap / double($micron)}] um from a core edge"
    }
  }
}

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# PINS
# South pins keep to the channels, since the macros there block M3.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return $names
}
set south_blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getBBox] yMin] != 0} continue
  set box [$inst getBBox]
  lappend south_blocked [list [expr {[$box xMin] / double($micron) - 0.5}] [expr {[$box xMax] / double($micron) + 0.5}]]
}
# Pins also keep clear of the die's corners, where the router found a pin on
# the first track of the edge unusable.
set exclusions {}
foreach edge {bottom top} {
  lappend exclusions -exclude [format "%s:0-%.3f" $edge $pin_corner_clearance]
  lappend exclusions -exclude [format "%s:%.3f-%.3f" $edge [expr {$core_width - $pin_corner_clearance}] $core_width]
}
foreach span $south_blocked {
  lappend exclusions -exclude [format "bottom:%.3f-%.3f" {*}$span]
}

# The clock pin goes to the channel point nearest the middle of the south edge.
set middle [expr {$core_width / 2}]
set clock_x $middle
foreach span [lsort -real -index 0 $south_blocked] {
  lassign $span low high
  if {$clock_x > $low && $clock_x < $high} {
    set clock_x [expr {$clock_x - $low < $high - $clock_x ? $low - 2.0 : $high + 2.0}]
  }
}
place_pin -pin_name core_clk -layer $pin_ver_layer -location [list $clock_x 0] -force_to_die_boundary

set_io_pin_constraint -pin_names [port_names {ack_* credit_return}] -region left:[join $west_pin_span -]
set_io_pin_constraint -pin_names [port_names {signal_*}] -region top:0-$fence_width
set_io_pin_constraint -pin_names [port_names {wait_*}] -region top:$fence_width-[expr {$core_width - $slice_width}]
set_io_pin_constraint -pin_names [port_names {wake_* word_*}] -region right:[join $east_pin_span -]
set_io_pin_constraint -pin_names [port_names {csr_* scan_* test_mode cfg_clk core_rst_n cfg_rst_n}] -region bottom:*
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks {*}$exclusions

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# RESULTS
report_design_area
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
