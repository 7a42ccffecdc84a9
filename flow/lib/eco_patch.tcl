# ============================================================================
# eco_patch.tcl : functional patch on a routed database
# ============================================================================

# A block's ECO script opens the released database, makes its netlist edits
# with the procs below, and calls eco_place, eco_route and eco_finish. Every
# new instance and every net whose pins change is recorded, so that only
# those are placed and routed again.

set eco_new_insts   {}
set eco_touched     [dict create]

# ---------------------------------------------------------------- lookup
# The database keeps the netlist's bus brackets escaped in instance names.
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst [eco_db_name $name]]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc eco_pin_net {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "eco: $inst_name/$pin is not connected" }
  return $net
}

# Driver of a net as {instance pin}, or {port name}
proc eco_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list [$iterm getInst] [[$iterm getMTerm] getName]] }
  }
  error "eco: net [$net getName] has no driver"
}

# The net behind an input port's buffer, which the logic reads
proc eco_input_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "eco: no port $port" }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} { error "eco: port $port has [llength $loads] loads, not one buffer" }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} { error "eco: port $port is not buffered" }
  return [[$buffer findITerm Y] getNet]
}

# Follows buffers back from a net to the net that they repeat
proc eco_unbuffered {net} {
  while 1 {
    lassign [eco_driver $net] inst pin
    if {$inst eq "port" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
}

# ---------------------------------------------------------------- edits
proc eco_touch {net} {
  global eco_touched
  if {![$net isSpecial]} { dict set eco_touched [$net getName] $net }
}

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists" }
  if {[$block findInst $name] ne "NULL"} { error "eco: an instance is named $name" }
  return [odb::dbNet_create $block $name]
}

# New instance with its pins on the nets given as {pin net ...}
proc eco_cell {master_name name connections} {
  global eco_new_insts
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set block [ord::get_db_block]
  set name [eco_db_name $name]
  if {[$block findInst $name] ne "NULL"} { error "eco: instance $name exists" }
  if {[$block findNet $name] ne "NULL"} { error "eco: a net is named $name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master_name has no pin $pin" }
    $iterm connect $net
    eco_touch $net
  }
  lappend eco_new_insts $inst
  return $inst
}

# Moves a pin from its net to a new one and returns the old net
proc eco_move_pin {inst_name pin net} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    eco_touch $old
  }
  $iterm connect $net
  eco_touch $net
  return $old
}

# Puts a gate in front of a pin: the gate's output takes the pin, and the
# pin's old net is returned for the gate's inputs.
proc eco_gate_pin {inst_name pin master name connections {output Y}} {
  set net [eco_net "${name}_out"]
  set old [eco_move_pin $inst_name $pin $net]
  eco_cell $master $name [concat [string map [list %in $old] $connections] [list $output $net]]
  return $old
}

# ---------------------------------------------------------------- clock leaf and scan chain
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Leaf nets of a clock's tree that run in every cycle: their buffers reach
# the clock port through buffers and inverters only, with no clock gate.
proc eco_free_running {net clock} {
  while 1 {
    lassign [eco_driver $net] inst pin
    if {$inst eq "port"} { return [expr {$pin eq $clock}] }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
}

proc eco_leaf_nets {clock} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp "^clknet_leaf_\\d+_${clock}\$" [$net getName]] && [eco_free_running $net $clock]} {
      lappend leaves $net
    }
  }
  if {![llength $leaves]} { error "eco: no free-running leaf nets of $clock" }
  return $leaves
}

# The free-running leaf whose buffer lies nearest to a point
proc eco_nearest_leaf {clock point} {
  set best NULL
  foreach net [eco_leaf_nets $clock] {
    lassign [eco_driver $net] buffer pin
    set distance [eco_distance $point [eco_center $buffer]]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# The clock net of the flop among NAMES that lies nearest to a point, so
# that a new register of a group shares the group's clock arrival
proc eco_leaf_of_nearest {names point} {
  set best NULL
  foreach name $names {
    set inst [eco_inst $name]
    set distance [eco_distance $point [eco_center $inst]]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best [[$inst findITerm CLK] getNet]
      set best_distance $distance
    }
  }
  return $best
}

# Clock arrival of a leaf, read at one of its flops
proc eco_leaf_arrival {leaf} {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      return [leaf_arrival [$iterm getInst]]
    }
  }
  error "eco: leaf [$leaf getName] clocks no flop"
}

# Links a new scan flop into a chain link of its clock domain. The flop
# takes the SI net of the flop behind it, and that flop's SI takes the new
# flop's output, so both ends of every chain stay. The link is the one that
# the flop lengthens least, where a capturing leaf clocked later than its
# launching leaf counts late_penalty um farther for each ps, as in the
# chain order after the tree.
proc eco_join_chain {flop clock point late_penalty} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set leaves [lmap net [eco_leaf_nets $clock] { $net getName }]
  set arrival [dict create]
  set flop_arrival [eco_leaf_arrival [[$flop findITerm CLK] getNet]]
  set best NULL
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $flop || ![regexp {^SDFH} [[$inst getMaster] getName]]} { continue }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [$clock_net getName] ni $leaves} { continue }
    lassign [chain_source [[$inst findITerm SI] getNet]] kind source
    if {$kind ne "flop"} { continue }
    set here [eco_center $inst]
    set there [eco_center $source]
    set added [expr {([eco_distance $point $here] + [eco_distance $point $there] - [eco_distance $here $there]) / double($dbu)}]
    set launch [leaf_arrival $source]
    set capture [leaf_arrival $inst]
    set late [expr {max(0.0, $flop_arrival - $launch) + max(0.0, $capture - $flop_arrival) - max(0.0, $capture - $launch)}]
    set cost [expr {$added + $late_penalty * $late}]
    if {$best eq "NULL" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
      set best_added $added
      set best_late $late
    }
  }
  if {$best eq "NULL"} { error "eco: no chain link of $clock for [$flop getName]" }
  set link [[$flop findITerm QN] getNet]
  set si_net [[$best findITerm SI] getNet]
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect $link
  eco_touch $si_net
  [$flop findITerm SI] connect $si_net
  set enable [[$best findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  eco_touch $enable
  puts [format "eco: %s joins the chain ahead of %s (%.1f um and %.1f ps later capture more)" \
    [$flop getName] [$best getName] $best_added $best_late]
}

# New scan flop on the given clock leaf, linked into the nearest chain of
# that clock. Its QN net, named NET, also feeds the next flop of the chain.
# D is connected by the caller.
proc eco_scan_flop {master name clock leaf point net late_penalty} {
  set flop [eco_cell $master $name [list CLK $leaf QN [eco_net $net]]]
  eco_join_chain $flop $clock $point $late_penalty
  set ::eco_anchor([$flop getName]) $point
  return $flop
}

# ---------------------------------------------------------------- placement
# Each new cell starts at the mean position of the other cells on its
# signal nets, or at its anchor. Cells among new cells only follow them, so
# the positions are taken again a few times.
proc eco_start_positions {} {
  global eco_new_insts eco_anchor
  set position [dict create]
  foreach inst $eco_new_insts {
    if {[info exists eco_anchor([$inst getName])]} {
      dict set position [$inst getName] $eco_anchor([$inst getName])
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $eco_new_insts {
      if {[info exists eco_anchor([$inst getName])]} { continue }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} { continue }
          if {$peer in $eco_new_insts} {
            if {![dict exists $position [$peer getName]]} { continue }
            lassign [dict get $position [$peer getName]] x y
          } else {
            lassign [eco_center $peer] x y
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        dict set position [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
          [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
      }
    }
  }
  return $position
}

# Mean position of the cells that a set of nets reaches, for a new flop's
# anchor before it exists
proc eco_mean_of_nets {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [eco_center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { error "eco: no cells on the anchor nets" }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Every start cell is locked, so that the legalizer moves only new cells.
proc eco_place {} {
  global eco_new_insts
  set block [ord::get_db_block]
  set position [eco_start_positions]
  foreach inst $eco_new_insts {
    if {![dict exists $position [$inst getName]]} { error "eco: no position for [$inst getName]" }
    lassign [dict get $position [$inst getName]] x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $eco_new_insts} { continue }
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  foreach inst $eco_new_insts {
    lassign [dict get $position [$inst getName]] x y
    lassign [eco_center $inst] placed_x placed_y
    puts [format "eco: placed %-44s %-24s at %8.3f %8.3f, %.2f um from its start" [$inst getName] \
      [[$inst getMaster] getName] [expr {$placed_x / 1000.0}] [expr {$placed_y / 1000.0}] \
      [expr {[eco_distance [list $x $y] [list $placed_x $placed_y]] / 1000.0}]]
  }
}

# ---------------------------------------------------------------- fill
# The start's fill is taken out for the legalizer and put back as it was,
# except where a new cell now stands. Only the gaps around new cells get
# fill of new names.
proc eco_save_fill {} {
  global eco_fill
  set eco_fill {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} { continue }
    lappend eco_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  puts "eco: [llength $eco_fill] fill cells taken out"
}

proc eco_restore_fill {fill_prefix} {
  global eco_fill eco_new_insts eco_displaced_fill tech_fill_cells
  set block [ord::get_db_block]
  set boxes {}
  foreach inst $eco_new_insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set eco_displaced_fill {}
  foreach entry $eco_fill {
    lassign $entry name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_end [expr {$x + [$master getWidth]}]
    set y_end [expr {$y + [$master getHeight]}]
    set overlaps 0
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x < $right && $left < $x_end && $y < $top && $bottom < $y_end} { set overlaps 1 ; break }
    }
    if {$overlaps} {
      lappend eco_displaced_fill $name
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix $fill_prefix $tech_fill_cells
  puts "eco: [llength $eco_displaced_fill] fill cells displaced: [lsort $eco_displaced_fill]"
}

# ---------------------------------------------------------------- routing
# Touched nets lose their wires and are routed again, and so are the nets
# of any start cell that the legalizer moved, which must be none.
proc eco_route {run_dir fill_prefix} {
  global eco_touched signal_layers
  foreach net [dict values $eco_touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $eco_touched] nets to route again"
  global_route -end_incremental
  eco_restore_fill $fill_prefix
  global_connect
  lassign $signal_layers bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $run_dir/6_final.drc -verbose 1
}
