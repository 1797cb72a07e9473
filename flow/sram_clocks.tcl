# SRAM CLOCK BUFFERS
# Each SRAM clock buffer is fed from the tree net whose arrival there brings
# the SRAM closest to the target, the registers' mean less the advance. Only nets that feed
# further buffers are candidates, since a leaf net with a buffer behind it
# would clock the SRAM after the registers. The choice is made on an
# estimate and then corrected by the arrival measured at each SRAM, round
# by round, and the buffer's size trims what is left. The buffers keep their
# size and place through repair, so that the advance stays as tuned.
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

proc tree_candidates {} {
  set block [ord::get_db_block]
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
      if {![is_tree_cell $inst] || [string match sram_clock_* [$inst getName]]} continue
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
  return $candidates
}

# The SRAM buffers with the first SRAM clock pin that each one drives, and
# the tap buffer that feeds each.
proc sram_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sram_clock_buffer_* [$inst getName]]} continue
    set tap [[ord::get_db_block] findInst [string map {sram_clock_buffer_ sram_clock_tap_} [$inst getName]]]
    if {$tap eq "NULL"} { error "no tap buffer for [$inst getName]" }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getInst] getMaster] ne "NULL" && [[[$load getInst] getMaster] isBlock]} {
          lappend found [list $inst $load $tap]
          break
        }
      }
    }
  }
  return $found
}

# On global routes, the nets whose pins changed are routed again before
# their wires are read, or the estimate sees no wire on them.
proc update_parasitics {wires} {
  if {$wires eq "placement"} {
    estimate_parasitics -placement
  } else {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
  }
}

proc tune_sram_clocks {wires listing} {
  global macro_clock_advance macro_clock_reach macro_clock_wire macro_clock_stage macro_clock_rounds macro_clock_sizes \
    macro_clock_tap_stage
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  update_parasitics $wires
  set candidates [tree_candidates]
  set mean [mean_clock_arrival core_clk slow]
  set target [expr {$mean - $macro_clock_advance}]
  puts [format "SRAM clocks on %s wires: %d tree nets above the leaves, register mean %.1f ps, target %.1f ps" \
    $wires [llength $candidates] $mean $target]
  set buffers [sram_buffers]
  foreach entry $buffers {
    unset_dont_touch [get_cells [[lindex $entry 0] getName]]
    unset_dont_touch [get_cells [[lindex $entry 2] getName]]
  }
  set correction [dict create]
  set estimates [dict create]
  for {set round 0} {$round < $macro_clock_rounds} {incr round} {
    foreach entry $buffers {
      lassign $entry buffer sram_pin tap
      lassign [[$buffer findITerm A] getAvgXY] found x y
      set offset [expr {[dict exists $correction $buffer] ? [dict get $correction $buffer] : 0.0}]
      set best {}
      set best_error Inf
      foreach candidate $candidates {
        lassign $candidate net driver_x driver_y arrival
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($micron)}]
        if {$distance > $macro_clock_reach} continue
        set estimate [expr {$arrival + $macro_clock_wire * $distance + $macro_clock_tap_stage + $macro_clock_stage + $offset}]
        set error [expr {abs($estimate - $target) + 0.02 * $distance}]
        if {$error < $best_error} {
          set best_error $error
          set best [list $net $estimate $driver_x $driver_y]
        }
      }
      if {$best eq ""} { error "no tree net within $macro_clock_reach um of [$buffer getName]" }
      lassign $best net estimate driver_x driver_y
      set input [$tap findITerm A]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        $tap setLocation $driver_x $driver_y
      }
      dict set estimates $buffer [expr {$estimate - $offset}]
    }
    update_parasitics $wires
    foreach entry $buffers {
      lassign $entry buffer sram_pin
      set pin [get_pins [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]]
      dict set correction $buffer [expr {[slow_arrival $pin] - [dict get $estimates $buffer]}]
    }
  }

  # The tree nets come in steps of one buffer level, so each SRAM buffer's
  # size is then chosen to bring its SRAM within a few ps of the target.
  # Every buffer and its tap take each size in turn and keep the one that
  # came closest.
  set arrivals [dict create]
  foreach size $macro_clock_sizes {
    set master [[ord::get_db] findMaster $size]
    foreach entry $buffers {
      [lindex $entry 0] swapMaster $master
      [lindex $entry 2] swapMaster $master
    }
    update_parasitics $wires
    foreach entry $buffers {
      lassign $entry buffer sram_pin
      set pin [get_pins [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]]
      dict set arrivals $buffer $size [slow_arrival $pin]
    }
  }
  foreach entry $buffers {
    lassign $entry buffer sram_pin tap
    set best_size {}
    set best_error Inf
    dict for {size arrival} [dict get $arrivals $buffer] {
      if {abs($arrival - $target) < $best_error} {
        set best_error [expr {abs($arrival - $target)}]
        set best_size $size
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_size]
    $tap swapMaster [[ord::get_db] findMaster $best_size]
  }
  update_parasitics $wires
  foreach entry $buffers {
    lassign $entry buffer sram_pin tap
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_cells [$tap getName]]
  }

  set file [open $listing w]
  foreach entry $buffers {
    lassign $entry buffer sram_pin
    set pin [get_pins [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]]
    puts $file [format "%8.1f  %s" [expr {[slow_arrival $pin] - $mean}] [get_full_name $pin]]
  }
  close $file
}
