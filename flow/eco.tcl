set ::env(CLOCK_TREE_BUILT) 1
source [file join [file dirname [info script]] read_design.tcl]
set design $::env(DESIGN)
set out_dir $::env(STAGE_DIR)
file mkdir $out_dir
file delete -force $out_dir/drc.rpt
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# PATCH
set removals {}
set additions {}
set connections {}
set splits {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    remove { lappend removals [lindex $words 1] }
    add { lappend additions [lrange $words 1 end] }
    connect { lappend connections [lrange $words 1 end] }
    split { lappend splits [lrange $words 1 end] }
    net - "#" - "" {}
    default {
      if {![string match #* [lindex $words 0]]} { error "eco: cannot read patch line '$line'" }
    }
  }
}
close $patch
puts "eco: patch removes [llength $removals], adds [llength $additions], reconnects [llength $connections] pins,\
  cuts [llength $splits] nets"

# Instance names are stored with escaped brackets, as the netlist reader
# leaves them, and nets are found in either form.
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
  return $inst
}
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [db_name $name]] }
  return $net
}
# A net written as @CELL/PIN is the one on that pin of a kept cell, where
# repair renamed the net of the netlist.
proc net_named {name} {
  if {[regexp {^@(.*)/([^/]+)$} $name -> cell pin]} {
    set inst [find_inst $cell]
    if {$inst eq "NULL"} { error "eco: no cell $cell in the base database" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: $cell/$pin is on no net" }
    return $net
  }
  set net [find_net $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
  return $net
}
# A new load on an input port's net goes behind the port's buffer, which
# carries the same value, so that every input port still meets a buffer
# first.
proc behind_port_buffer {net} {
  set input 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set input 1 }
  }
  if {!$input} { return $net }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { return [$out getNet] }
    }
  }
  return $net
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set touched {}
proc touch {net} {
  upvar #0 touched touched
  if {$net ne "NULL" && $net ne ""} { dict set touched [$net getName] 1 }
}

# INCREMENTAL ROUTING SESSION
# It records every net whose pins change from here until it ends.
global_route -start_incremental

# REMOVED CELLS
# Registers, clock gates, macros and port drivers of the base that the patch
# drops are taken out here. Its other gates only go once nothing reads them
# any more, because repair may have rebuilt logic around them under names
# of its own.
proc is_anchor {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
set missing {}
set removed 0
foreach name $removals {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  set drives_port 0
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { set drives_port 1 }
  }
  if {[is_anchor $inst] || $drives_port} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco: $removed registers and port drivers removed, [llength $missing] cells to remove were no longer in the database"

# CUT NETS
# Whatever drives a cut net in the database, a gate of the netlist or a
# buffer that repair put there, moves to a net of its own. The cut's new
# gates read that net and drive the cut net, whose loads stay as they are.
foreach split $splits {
  lassign $split net_name driver_net_name
  set net [find_net $net_name]
  if {$net eq "NULL"} { error "eco: no net $net_name to cut" }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  if {[llength $drivers] != 1} { error "eco: net $net_name has [llength $drivers] drivers" }
  set driver [lindex $drivers 0]
  $driver disconnect
  set driver_net [net_named $driver_net_name]
  $driver connect $driver_net
  touch $net
  touch $driver_net
  puts "eco: [[$driver getInst] getName] moves from $net_name to $driver_net_name"
}

# ADDED CELLS
# Plain flops become their scan twins, as in the scan swap of the floorplan.
set twins {}
foreach {plain scan} $scan_flops { dict set twins $plain $scan }
set new_cells {}
set fresh {}
set clock_pins {}
foreach entry $additions {
  set pins [lassign $entry name master_name]
  if {[dict exists $twins $master_name]} { set master_name [dict get $twins $master_name] }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend new_cells $inst
  dict set fresh $inst 1
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master_name has no pin $pin" }
    if {[string match "1'b*" $net_name]} { error "eco: constant on $name/$pin needs a tie cell" }
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend clock_pins [list $iterm $net_name]
      continue
    }
    set net [behind_port_buffer [net_named $net_name]]
    $iterm connect $net
    touch $net
  }
}

# RECONNECTED PINS
# A pin leaves whatever net it is on in the database, since repair may have
# buffered the net of the netlist, and joins the net of the new driver.
foreach change $connections {
  lassign $change name pin from to
  set inst [find_inst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name in the base database" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
  touch [$iterm getNet]
  $iterm disconnect
  if {$to eq "-"} continue
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend clock_pins [list $iterm $to]
    continue
  }
  set net [behind_port_buffer [net_named $to]]
  $iterm connect $net
  touch $net
}

# DEAD LOGIC
# Gates that are left without loads go, whether synthesis or repair made
# them, and so do nets left without pins. A net that keeps loads but lost
# its driver stops the stage further down.
set swept 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $touched] {
    set net [find_net $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    if {$driver ne "" && ![dict exists $fresh $driver] && ![is_anchor $driver]} {
      set live 0
      foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $net} continue
        foreach other [[$iterm getNet] getITerms] {
          if {![$other isOutputSignal]} { set live 1 }
        }
        if {[llength [[$iterm getNet] getBTerms]]} { set live 1 }
      }
      if {$live} continue
      foreach iterm [$driver getITerms] { touch [$iterm getNet] }
      odb::dbInst_destroy $driver
      incr swept
      set changed 1
    } elseif {$driver eq ""} {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      dict unset touched $name
      odb::dbNet_destroy $net
      set changed 1
    }
  }
}
puts "eco: $swept gates without loads removed"

# PLACEMENT
# Each new cell starts at the centroid of the pins on its nets, taking the
# pins of new cells placed in an earlier pass where there are no others.
set unplaced $new_cells
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
        lassign [center $other_inst] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {![llength $xs]} {
      lappend waiting $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} { error "eco: [llength $unplaced] new cells have no placed neighbour" }

# CLOCKS
# A new clock pin joins the leaf net of the nearest register on the same
# clock, found by walking each register's clock net up through the tree
# buffers to the net that the netlist names. Clock gates are no neighbours,
# because the tree clocks them ahead of the registers and a flop on their
# leaf is clocked early.
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return [$net getName] }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}
set sinks {}
foreach inst [$block getInsts] {
  if {[dict exists $fresh $inst]} continue
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  dict lappend sinks [clock_source $net] $inst
}
proc nearest {candidates x y} {
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [center $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}
foreach entry $clock_pins {
  lassign $entry iterm clock_name
  set root [find_net $clock_name]
  if {$root eq "NULL"} { error "eco: no clock net $clock_name" }
  set key [$root getName]
  if {![dict exists $sinks $key]} { error "eco: no register is clocked from $clock_name" }
  lassign [center [$iterm getInst]] x y
  set neighbour [nearest [dict get $sinks $key] $x $y]
  set leaf [[$neighbour findITerm CLK] getNet]
  $iterm connect $leaf
  touch $leaf
  puts "eco: [[$iterm getInst] getName] clocked from [$leaf getName], beside [$neighbour getName]"
}

# SCAN CHAINS
# Each new scan flop goes into a chain just ahead of a near register of the
# same clock. A register whose scan input is its data input is the second
# stage of a synchronizer and keeps its place behind the first.
foreach inst $new_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set key [clock_source $leaf]
  set candidates {}
  foreach other [dict get $sinks $key] {
    if {![string match SDFH* [[$other getMaster] getName]]} continue
    set scan_in [[$other findITerm SI] getNet]
    if {$scan_in eq "NULL" || $scan_in eq [[$other findITerm D] getNet]} continue
    lappend candidates $other
  }
  lassign [center $inst] x y
  set neighbour [nearest $candidates $x $y]
  if {$neighbour eq ""} { error "eco: no scan register near [$inst getName]" }
  set scan_in [[$neighbour findITerm SI] getNet]
  set scan_enable [[$neighbour findITerm SE] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_scan_out"]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SI] connect $scan_in
  [$inst findITerm SE] connect $scan_enable
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect $output
  foreach net [list $scan_in $scan_enable $output] { touch $net }
  puts "eco: [$inst getName] joins the scan chain ahead of [$neighbour getName]"
}

# ROOM FOR THE NEW CELLS
# Fill in a window around each new cell is taken out and its record kept,
# which also leaves room for the buffers of repair. After legalization each
# fill cell that the new cells do not cover is put back as it was, and only
# the gaps left are filled anew.
set row_height [expr {round(0.27 * $micron)}]
set reach_x [expr {round(3.0 * $micron)}]
set reach_y [expr {3 * $row_height}]
set windows {}
foreach inst $new_cells {
  lassign [center $inst] x y
  lappend windows [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
}
set removed_fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend removed_fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "eco: [llength $removed_fill] fill cells cleared around [llength $new_cells] new cells"

# LOCKED CELLS
# Every other instance is LOCKED from here through legalization, so that
# neither repair nor the legalizer can shift it.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $fresh $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# UNDRIVEN NETS
set undriven {}
foreach name [dict keys $touched] {
  set net [find_net $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {![llength $drivers] && [llength [$net getITerms]]} { lappend undriven $name }
}
if {[llength $undriven]} { error "eco: nets with loads and no driver: [lrange $undriven 0 9]" }

# TIMING OF THE TOUCHED LOGIC
# Setup and hold are estimated at every pin of a new cell. Where one misses,
# repair may change only the new cells and the nets they touch, and the
# buffers that it adds are legalized with them.
estimate_parasitics -placement
proc touched_slacks {cells} {
  set setup 1e9
  set hold 1e9
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {![llength $pin]} continue
      if {![catch {get_property $pin slack_max} slack] && [string is double -strict $slack]} { set setup [expr {min($setup, $slack)}] }
      if {![catch {get_property $pin slack_min} slack] && [string is double -strict $slack]} { set hold [expr {min($hold, $slack)}] }
    }
  }
  list $setup $hold
}
lassign [touched_slacks $new_cells] worst_setup worst_hold
puts "eco: touched logic before repair, worst setup slack $worst_setup, worst hold slack $worst_hold"
if {$worst_setup < 0 || $worst_hold < 0} {
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  set new_names [lmap inst $new_cells { $inst getName }]
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach inst $new_cells { unset_dont_touch [get_cells [$inst getName]] }
  foreach name [dict keys $touched] {
    set net [get_nets -quiet $name]
    if {[llength $net]} { unset_dont_touch $net }
  }
  if {$worst_hold < 0} { repair_timing -hold -hold_margin $hold_margin -skip_cell_moves }
  if {$worst_setup < 0} { repair_timing -setup -setup_margin 0 -skip_cell_moves }
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]

  # Repair may have taken out new cells as well as added buffers.
  set new_cells {}
  set fresh {}
  foreach name $new_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend new_cells $inst
      dict set fresh $inst 1
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new_cells $inst
      dict set fresh $inst 1
      foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
  }
  lassign [touched_slacks $new_cells] worst_setup worst_hold
  puts "eco: touched logic after repair, worst setup slack $worst_setup, worst hold slack $worst_hold"
}

# LEGALIZATION
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set restored 0
foreach record $removed_fill {
  lassign $record name master_name x y orient placement
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set covered 0
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x1 && [$box yMax] > $y && [$box yMin] < $y1} {
      set covered 1
      break
    }
  }
  if {$covered} continue
  set fill [odb::dbInst_create $block $master $name]
  $fill setOrient $orient
  $fill setLocation $x $y
  $fill setPlacementStatus $placement
  incr restored
}
# Gaps are filled with plain filler only. Decap cells have first-metal
# shapes, which clashed with the wires that the base routed over a gap.
set fill_cells {}
foreach vt {L SL} {
  foreach cell {FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$vt }
}
filler_placement $fill_cells
puts "eco: $restored fill cells put back"

# ROUTING
# Only the touched nets lose their wires. The router keeps the rest and
# mends what the new cells disturb.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [find_net $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted with their wires taken out"
global_route -end_incremental
global_connect
detailed_route -output_drc $out_dir/drc.rpt -verbose 1

# REPAIR ON ROUTED WIRES
# The estimate above sees only paths through the new cells. A new load on a
# base net slows the paths that pass the net without entering the patch,
# and routing and extraction move every slack by a few picoseconds, so the
# stage times the whole design again on extracted wires. Where an end
# misses, the layout tool's routed repair mends it with the same cells and
# nets free as before, and routes what it changes.
set eco_setup_margin 2.0                 ;# ps above the final stage's bar at the slow corner
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $new_cells { unset_dont_touch [get_cells [$inst getName]] }
foreach name [dict keys $touched] {
  set net [get_nets -quiet $name]
  if {[llength $net]} { unset_dont_touch $net }
}
# Base cells are locked again, because legalizing a new buffer may
# otherwise shift them. Fill stays free to make room.
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[dict exists $fresh $inst] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS)/eco_route_repair.tcl }
foreach inst $locked { $inst setPlacementStatus PLACED }
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
    incr repaired
  }
}
puts "eco: routed repair added $repaired cells"
check_placement -verbose

# THRESHOLD VOLTAGE ON LATE BASE PATHS
# An end can still miss the margin where its path runs through base gates
# that the repair may not change, such as a read multiplexer that the patch
# lengthens by a gate. Each gate on a path under the margin, other than
# registers, clock cells and macros, then takes the fastest threshold
# voltage of its footprint. The swap keeps the cell's footprint, pins and
# place, so no wire moves and placement stays the base's; sign-off counts
# such a cell as resized. Rounds repeat on extracted wires while an end
# misses and a gate on its path can still be swapped.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef $out_dir/$design.spef
proc late_gates {margin} {
  set names [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set full [get_full_name [get_property $point pin]]
      set cut [string last / $full]
      if {$cut > 0} { dict set names [string range $full 0 [expr {$cut - 1}]] 1 }
    }
  }
  set gates {}
  foreach name [lsort [dict keys $names]] {
    set inst [find_inst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} { set clocked 1 }
    }
    if {!$clocked} { lappend gates $inst }
  }
  return $gates
}
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set worst [worst_slack -max -corner slow]
  if {$worst >= $eco_setup_margin} break
  set count 0
  foreach inst [late_gates $eco_setup_margin] {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell]} continue
    set faster [$db findMaster ${cell}_ASAP7_75t_SL]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    incr count
  }
  puts "eco: threshold round $round, worst setup slack $worst, $count gates swapped"
  if {!$count} break
  incr swapped $count
}
puts "eco: $swapped base gates swapped to a faster threshold voltage, worst setup slack [worst_slack -max -corner slow],\
  worst hold slack [worst_slack -min -corner fast]"

check_antennas -report_file $out_dir/antenna.rpt
global_connect

# RESULTS
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
set physical_cells {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} { lappend physical_cells [$master getName] }
  }
}
write_verilog -remove_cells $physical_cells $out_dir/$design.v
set listing [open $out_dir/touched_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
