# ============================================================================
# clock.tcl : macro clock pins and tree balance around clock tree synthesis
# ============================================================================

# ---------------------------------------------------------------- macro clock pins
# The tree builder would give the macros a tree of their own with its own
# latency. Their clock pins are taken off before the tree and joined to the
# register tree afterwards.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} { continue }
      set pin [sta::db_to_sta_pin $iterm]
      if {[get_property $pin is_clock]} {
        lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
  puts "clock: [llength $detached] macro clock pins taken off their nets"
  return $detached
}

# Register clock pins on a net, macros left out
proc register_clock_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} { continue }
    if {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} { incr count }
  }
  return $count
}

# Nets below a root through buffers and inverters that drive register clock pins
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[register_clock_loads $net] > 0} { lappend leaves $net }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro clock pin gets a buffer of its own beside the pin, a copy of
# the nearest leaf buffer and fed from the same net, so that the macro is
# clocked with the registers of that leaf. A master listed in advance
# (pattern, then levels) is fed that many levels further up the tree
# instead, so that it is clocked ahead of the registers that feed it.
proc attach_macro_clocks {detached halo {advance {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set index 0
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    set macro [$block findInst $inst_name]
    set iterm [$macro findITerm $pin_name]
    set root  [$block findNet $net_name]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set leaf_driver NULL
    set best_distance inf
    foreach net [leaf_nets $root] {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} { continue }
      lassign [inst_centre $driver] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set leaf_driver $driver
        set best_distance $distance
      }
    }
    if {$leaf_driver eq "NULL"} {
      $iterm connect $root
      puts "clock: $inst_name/$pin_name back on $net_name, which has no leaf buffer"
      continue
    }

    set feed [[$leaf_driver findITerm A] getNet]
    set levels 0
    foreach {pattern count} $advance {
      if {[string match $pattern [[$macro getMaster] getName]]} { set levels $count }
    }
    for {set level 0} {$level < $levels} {incr level} {
      set parent [net_driver $feed]
      if {$parent eq "NULL" || ![regexp {^BUF} [[$parent getMaster] getName]]} { break }
      set feed [[$parent findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    set macro_box [$macro getBBox]
    set gap [expr {round(($halo + 0.5) * $dbu)}]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
      set buffer_x [expr {[$macro_box xMin] - $gap - [[$leaf_driver getMaster] getWidth]}]
    } else {
      set buffer_x [expr {[$macro_box xMax] + $gap}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s/%s on clkbuf_macro_%d, a copy of %s, %d levels up" $inst_name $pin_name $index \
      [$leaf_driver getName] $levels]
    incr index
  }
  global_connect
}

# ---------------------------------------------------------------- late branch
# Clock pins of the instances that match the patterns move behind one
# buffer of the given cell on each leaf net that they share, so that they
# are clocked one buffer later than their neighbours.
proc delay_clock_pins {patterns cell} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set late 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set late 1 }
    }
    if {!$late} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial] || ![$iterm isInputSignal]} { continue }
      if {![get_property [sta::db_to_sta_pin $iterm] is_clock]} { continue }
      dict lappend groups [$net getName] [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  set index 0
  set pin_count 0
  dict for {net pins} $groups {
    insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name late_clock_$index -net_name late_clock_$index
    incr pin_count [llength $pins]
    incr index
  }
  puts "clock: $pin_count clock pins moved behind $index late buffers"
}

# ---------------------------------------------------------------- balance
# Mean register arrival of each clock at the slow corner, by the helper that
# the constraints use for port budgets.
proc clock_means {clocks} {
  set means {}
  foreach clock $clocks {
    dict set means $clock [mean_clock_arrival $clock slow]
  }
  return $means
}

proc balance_clocks {reference trailing limit cell} {
  set block [ord::get_db_block]
  set added 0
  set step 0
  while {$added < 12} {
    set means [clock_means [list $reference $trailing]]
    set gap [expr {[dict get $means $reference] - [dict get $means $trailing]}]
    puts [format "clock: %s mean %.1f ps, %s mean %.1f ps" $reference [dict get $means $reference] \
      $trailing [dict get $means $trailing]]
    if {$added > 0 && $step == 0} { set step [expr {$first_gap - $gap}] }
    if {$added == 0} { set first_gap $gap }
    # A buffer that would overshoot by more than the gap left is not added.
    if {$gap <= $limit || ($step > 0 && $gap < $step / 2.0)} { break }
    set port_net [[$block findBTerm $trailing] getNet]
    insert_buffer -net [$port_net getName] -buffer_cell $cell \
      -buffer_name ${trailing}_balance -net_name ${trailing}_balance
    incr added
  }
  return $added
}
