# SLVT RECOVERY
# Setup repair buys speed with SLVT wherever it helps some path, also on
# paths that meet with room, and its share moved by seven points between runs
# of the same design. After each repair the SLVT cells with the most slack
# go back to LVT in batches, and any whose slack then falls under the floor
# returns to SLVT. If the share is still over the budget, the cells with the
# most slack go back even below the floor, until it is met. A cell on a path
# that misses setup is only touched in that last step.

# A cell's slack here is the worst of its outputs and of the drivers of its
# inputs, since a new threshold flavour also changes its input load.
proc cell_setup_slack {inst} {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    set pins {}
    if {[$iterm isOutputSignal]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { lappend pins [[$driver getInst] getName]/[[$driver getMTerm] getName] }
      }
    }
    foreach pin $pins {
      set value [get_property [get_pins $pin] slack_max]
      if {$value ne "INF" && $value < $slack} { set slack $value }
    }
  }
  return $slack
}

proc slvt_cells_by_slack {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[$inst isDoNotTouch]} continue
    if {[[ord::get_db] findMaster [string range $master 0 end-2]L] eq "NULL"} continue
    lappend cells [list $inst [cell_setup_slack $inst] $master]
  }
  return [lsort -real -decreasing -index 1 $cells]
}

proc slvt_count {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr total
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  return [list $slvt $total]
}

proc slvt_share {} {
  lassign [slvt_count] slvt total
  return [expr {double($slvt) / $total}]
}

proc set_vt {inst master} {
  replace_cell [$inst getName] $master
}

proc recover_slvt {floor budget} {
  set batch_size 1000
  set before [slvt_share]
  set wns_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

  # Swaps by slack
  set candidates [lmap entry [slvt_cells_by_slack] { expr {[lindex $entry 1] > $floor ? $entry : [continue]} }]
  set swapped 0
  set restored 0
  for {set first 0} {$first < [llength $candidates]} {incr first $batch_size} {
    set batch [lrange $candidates $first [expr {$first + $batch_size - 1}]]
    foreach entry $batch {
      lassign $entry inst slack master
      set_vt $inst [string range $master 0 end-2]L
    }
    foreach entry $batch {
      lassign $entry inst slack master
      if {[cell_setup_slack $inst] < $floor} {
        set_vt $inst $master
        incr restored
      } else {
        incr swapped
      }
    }
  }

  # Budget
  set forced 0
  if {[slvt_share] > $budget} {
    lassign [slvt_count] slvt total
    set excess [expr {$slvt - int(floor($budget * $total))}]
    foreach entry [lrange [slvt_cells_by_slack] 0 [expr {$excess - 1}]] {
      lassign $entry inst slack master
      set_vt $inst [string range $master 0 end-2]L
      incr forced
    }
  }
  puts [format "SLVT recovery: %.1f%% to %.1f%% of cells, %d cells to LVT, %d kept for slack, %d forced by the budget; WNS %.2f to %.2f, TNS %.0f to %.0f" \
    [expr {100 * $before}] [expr {100 * [slvt_share]}] $swapped $restored $forced \
    $wns_before [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    $tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
