# CLOCK DOMAINS
# Chain 15 holds the cfg_clk registers alone, so no chain crosses a domain.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}

proc driver_of {net} {
  if {$net eq "NULL"} { return {} }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list cell $iterm] }
  }
  return {}
}

# The port at the root of a clock pin, through buffers, inverters and gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq ""} { return "" }
    lassign $driver kind value
    if {$kind eq "port"} { return $value }
    set inst [$value getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

set domain {}
foreach flop $flops {
  dict set domain $flop [clock_root [$flop findITerm CLK]]
}

# Registers and ports in the logic cone of an input pin, a few gates deep.
proc cone_sources {iterm depth} {
  set driver [driver_of [$iterm getNet]]
  if {$driver eq ""} { return {} }
  lassign $driver kind value
  if {$kind eq "port"} { return [list $driver] }
  set inst [$value getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} { return [list [list flop $inst]] }
  if {$depth == 0} { return {} }
  set sources {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} { lappend sources {*}[cone_sources $input [expr {$depth - 1}]] }
  }
  return $sources
}

# The register fed straight from a register's output, through buffers and
# inverters only.
proc next_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { return "" }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[lindex $loads 0] getMTerm] eq [[$inst getMaster] findMTerm D]} { return $inst }
    if {![regexp {^(INV|BUF)} $master]} { return "" }
    set net [[$inst findITerm Y] getNet]
  }
  return ""
}

# RECEIVING REGISTERS
# A register that samples another domain or a reset port is kept directly
# ahead of the register that it feeds, and never ends a chain, so that a
# synchronizer's first stage drives nothing but its second stage.
set async_ports {core_rst_n cfg_rst_n}
set receivers {}
set follower {}
foreach flop $flops {
  foreach source [cone_sources [$flop findITerm D] 4] {
    lassign $source kind value
    if {($kind eq "port" && $value in $async_ports)
        || ($kind eq "flop" && [dict get $domain $value] ne [dict get $domain $flop])} {
      dict set receivers $flop 1
      set next [next_stage $flop]
      if {$next ne "" && [dict get $domain $next] eq [dict get $domain $flop]} { dict set follower $flop $next }
    }
  }
}

# CHAIN ORDER
# A unit is a register, or a receiving register with the one that it feeds.
proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set followers [dict values $follower]
set units {}
foreach flop $flops {
  if {$flop in $followers} continue
  set unit [list $flop]
  if {[dict exists $follower $flop]} { lappend unit [dict get $follower $flop] }
  dict lappend units [dict get $domain $flop] [list {*}[location $flop] $unit]
}
foreach clock [dict keys $units] {
  if {$clock ni {core_clk cfg_clk}} { error "scan: registers clocked from '$clock'" }
}

# Each core chain takes a vertical stripe of equal register count, runs north
# through its west half and back south through its east half, so that it
# starts and ends near the south pins.
proc serpentine {units rising} {
  set band [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set rows {}
  foreach unit $units { dict lappend rows [expr {[lindex $unit 1] / $band}] $unit }
  set order {}
  set east 1
  foreach row [lsort -integer -[expr {$rising ? "increasing" : "decreasing"}] [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {!$east} { set sorted [lreverse $sorted] }
    lappend order {*}$sorted
    set east [expr {!$east}]
  }
  return $order
}

set core_units [lsort -integer -index 0 [dict get $units core_clk]]
set core_chains [expr {$scan_chains - 1}]
set chains {}
set count [llength $core_units]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set stripe [lrange $core_units [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] [serpentine [lrange $stripe $half end] 0]]
  dict set chains $chain $order
}
dict set chains $scan_cfg_chain [serpentine [dict get $units cfg_clk] 1]

# SCAN PINS
# The scan pins had no loads when the pins were placed. Each one now moves to
# the point of the south edge nearest the end of its chain, within a channel.
set die_width [[$block getDieArea] xMax]
set spans {}
set start 0
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock] || [[$inst getBBox] yMin] != 0} continue
  set box [$inst getBBox]
  if {[$box xMin] - $start > 2 * $micron} { lappend spans [list [expr {$start + $micron}] [expr {[$box xMin] - $micron}]] }
  set start [expr {max($start, [$box xMax])}]
}
if {$die_width - $start > 2 * $micron} { lappend spans [list [expr {$start + $micron}] [expr {$die_width - $micron}]] }
# Points already used by other south pins are taken too, so that no two
# pins land on one track.
set taken {}
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] < $micron} { lappend taken [expr {([$box xMin] + [$box xMax]) / 2}] }
  }
}
proc point_taken {point} {
  upvar taken taken micron micron
  foreach other $taken {
    if {abs($point - $other) < $micron / 4} { return 1 }
  }
  return 0
}
proc free_point {x} {
  upvar spans spans taken taken micron micron
  set best {}
  foreach span $spans {
    lassign $span low high
    set point [expr {min(max($x, $low), $high)}]
    while {[point_taken $point] && $point + $micron / 4 < $high} { incr point [expr {$micron / 4}] }
    if {$best eq "" || abs($point - $x) < abs($best - $x)} { set best $point }
  }
  lappend taken $best
  return $best
}
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set first [lindex [lindex $order 0] 0]
  set last [lindex [lindex $order end] 0]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_ver_layer -location [list [expr {[free_point $first] / double($micron)}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_ver_layer -location [list [expr {[free_point $last] / double($micron)}] 0] -force_to_die_boundary
}

# STITCH
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set scan_enable [port_net scan_en]
set test_mode [port_net test_mode]
set gate_master [[ord::get_db] findMaster $scan_gate]
foreach chain [lsort -integer [dict keys $chains]] {
  set registers {}
  foreach unit [dict get $chains $chain] { lappend registers {*}[lindex $unit 2] }
  if {![llength $registers]} { error "scan: chain $chain is empty" }
  if {[dict exists $receivers [lindex $registers end]]} {
    # The last unit is a lone receiver; move it to the front of the chain.
    set registers [concat [lrange $registers end end] [lrange $registers 0 end-1]]
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $registers {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_enable
    set previous [output_net $flop]
  }

  # Scan outputs are held low outside test mode.
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      set tie_nets [lmap input [$old getITerms] { expr {[$input isInputSignal] ? [$input getNet] : [continue]} }]
      odb::dbInst_destroy $old
      foreach tie_net $tie_nets {
        if {$tie_net eq "NULL"} continue
        set loads [lmap load [$tie_net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {![llength $loads]} {
          foreach driver [$tie_net getITerms] { odb::dbInst_destroy [$driver getInst] }
          odb::dbNet_destroy $tie_net
        }
      }
    }
  }
  # The port gets a buffer of its own behind the gate. Port buffering skips
  # these outputs, which the functional constraints hold at 0.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $gated_net
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] "scan_out_buffer_$chain"]
  [$port_buffer findITerm A] connect $gated_net
  [$port_buffer findITerm Y] connect $out_net
  set pin_box [lindex [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBoxes] 0]
  $port_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + 2 * $micron}]
  $port_buffer setPlacementStatus PLACED
  $gate setLocation [$pin_box xMin] [expr {[$pin_box yMin] + 4 * $micron}]
  $gate setPlacementStatus PLACED
  puts "scan: chain $chain holds [llength $registers] registers"
}
puts "scan: [dict size $receivers] receiving registers, [dict size $follower] kept ahead of their next stage"

# SCAN ENABLE TREE
# The enable reaches every scan register and clock gate. It is split into
# clusters by place, one buffer each, until one net drives few enough loads.
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set loads [lmap iterm [$scan_enable getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set level 0
while {[llength $loads] > $scan_max_fanout} {
  set columns [expr {int(ceil(sqrt([llength $loads] / double($scan_max_fanout))))}]
  set by_x [lsort -integer -index 1 [lmap iterm $loads { list $iterm {*}[location [$iterm getInst]] }]]
  set per_column [expr {int(ceil([llength $by_x] / double($columns)))}]
  set next {}
  set cluster 0
  for {set first 0} {$first < [llength $by_x]} {incr first $per_column} {
    set column [lsort -integer -index 2 [lrange $by_x $first [expr {$first + $per_column - 1}]]]
    for {set start 0} {$start < [llength $column]} {incr start $scan_max_fanout} {
      set group [lrange $column $start [expr {$start + $scan_max_fanout - 1}]]
      set name "scan_enable_buffer_${level}_$cluster"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "scan_enable_${level}_$cluster"]
      [$buffer findITerm A] connect $scan_enable
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach entry $group {
        lassign $entry iterm load_x load_y
        $iterm disconnect
        $iterm connect $net
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
      incr cluster
    }
  }
  puts "scan: enable tree level $level has $cluster buffers"
  set loads $next
  incr level
}
