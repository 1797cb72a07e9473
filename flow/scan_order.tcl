# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by place before the tree existed, so two
# neighbours often sat on different leaves and every such link needed hold
# buffers against the skew between the leaves. Each chain keeps its
# registers, its first and its last unit, and now runs through the registers
# of one leaf before it moves to the next. A register that feeds the next one
# in its chain directly stays ahead of it, which keeps every synchronizer's
# first stage beside its second.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Repair also buffers with clock inverters and hold buffers.
proc scan_is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

# The register input or scan-out gate that a net's scan path reaches,
# through buffers and the inverter pairs that setup repair put in.
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set term [[$iterm getMTerm] getName]
    if {$term eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} { return $iterm }
    if {[string match scan_out_gate_* [$inst getName]]} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![scan_is_buffer $inst]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [scan_next [$output getNet]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}

# True when the first register's output reaches the second one's D through
# buffers and inverters alone.
proc scan_feeds {first second} {
  set net [[$first findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst eq $second && [[$iterm getMTerm] getName] eq "D"} { return 1 }
      if {[scan_is_buffer $inst] && $next eq "NULL"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return 0
}

proc scan_leaf {flop} {
  return [[$flop findITerm CLK] getNet]
}

set block [ord::get_db_block]
set links_before 0
set links_after 0
set removed_buffers 0
set destroyed {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {

  # Chain as stitched
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set iterm [scan_next $net]
    if {$iterm eq ""} { error "scan order: chain $chain breaks after [llength $flops] registers" }
    set inst [$iterm getInst]
    if {[string match scan_out_gate_* [$inst getName]]} break
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] < 4} continue

  # Units and leaves
  set units [list [list [lindex $flops 0]]]
  foreach flop [lrange $flops 1 end] {
    set last [lindex $units end]
    if {[scan_feeds [lindex $last end] $flop]} {
      lset units end [concat $last [list $flop]]
    } else {
      lappend units [list $flop]
    }
  }
  set first_unit [lindex $units 0]
  set last_unit [lindex $units end]
  set positions {}
  set members {}
  set index 0
  foreach unit [lrange $units 1 end-1] {
    set leaf [scan_leaf [lindex $unit 0]]
    dict lappend positions $leaf $index
    dict lappend members $leaf $unit
    incr index
  }
  set leaves [lmap leaf [dict keys $positions] {
    set sum 0
    foreach position [dict get $positions $leaf] { incr sum $position }
    list $leaf [expr {double($sum) / [llength [dict get $positions $leaf]]}]
  }]
  set order $first_unit
  foreach entry [lsort -real -index 1 $leaves] {
    foreach unit [dict get $members [lindex $entry 0]] { lappend order {*}$unit }
  }
  lappend order {*}$last_unit

  # Restitch
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[scan_leaf [lindex $flops $index]] ne [scan_leaf [lindex $flops [expr {$index - 1}]]]} { incr links_before }
    if {[scan_leaf [lindex $order $index]] ne [scan_leaf [lindex $order [expr {$index - 1}]]]} { incr links_after }
  }
  set old_nets {}
  for {set index 1} {$index < [llength $order]} {incr index} {
    set input [[lindex $order $index] findITerm SI]
    set source [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    if {[$input getNet] eq $source} continue
    lappend old_nets [$input getNet]
    $input disconnect
    $input connect $source
  }

  # Buffers left without loads
  while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[dict exists $destroyed $net]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    set driver [scan_driver $net]
    if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} continue
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    incr removed_buffers
    if {$input_net ne "NULL"} { lappend old_nets $input_net }
  }
}
puts "scan order: $links_after links between clock leaves, $links_before before; $removed_buffers buffers without loads removed"
