# ============================================================================
# eco.tcl : port, hold, slew and violation repair when routed
# ============================================================================

source [file dirname [info script]]/setup.tcl
open_stage $run_dir/5_route.odb 1
source $block_dir/eco.tcl

# A trial of the repairs on a copy of the routed database names them and
# its hold margin here
if {[info exists ::env(LAYOUT_ECO_REPAIRS)]} {
  set eco_repairs $::env(LAYOUT_ECO_REPAIRS)
}
if {[info exists ::env(LAYOUT_ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(LAYOUT_ECO_HOLD_MARGIN)
}

# A switching port whose net reaches logic without a buffer gets one of the
# given cell. Clock nets and ports that only a tie cell drives are left out.
proc buffer_bare_ports {cell} {
  set block [ord::get_db_block]
  set index 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {![llength $masters] || [llength [lsearch -all -inline -not -regexp $masters {^BUF}]] == 0} { continue }
    if {[llength [lsearch -all -inline -regexp $masters {^TIE}]]} { continue }
    insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name port_eco_$index -net_name port_eco_$index
    puts "eco: port [$bterm getName] had no buffer, port_eco_$index added"
    incr index
  }
  return $index
}

# Signal nets named in the router's report of the routed database
proc violation_nets {report} {
  set block [ord::get_db_block]
  set stream [open $report]
  set nets [dict create]
  foreach line [split [read $stream] \n] {
    if {![regexp {^\s*srcs:} $line]} { continue }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
    }
  }
  close $stream
  return $nets
}

# The repairs run in a proc so that an empty list can skip them.
proc run_eco {} {
  global run_dir tech_platform_dir tech_fill_cells signal_layers eco_repairs eco_hold_margin tech_port_driver
  # ---------------------------------------------------------------- parasitics
  # A route with violations has no parasitics, and a repair of those alone
  # needs none.
  if {[llength [lsearch -all -inline -not -exact $eco_repairs drc]]} {
    extract_parasitics -for_timing -ext_model_file $tech_platform_dir/rcx_patterns.rules
    read_constraints_on_wires
    report_worst_slack -min
    report_worst_slack -max
  }

  # ---------------------------------------------------------------- snapshot
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} { continue }
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }

  # ---------------------------------------------------------------- repair
  global_route -start_incremental
  remove_fillers
  if {"ports" in $eco_repairs} {
    buffer_bare_ports $tech_port_driver
  }
  if {"slew" in $eco_repairs} {
    repair_design -slew_margin 5 -cap_margin 5
  }
  # On extracted wires the repair also pads endpoints that meet hold
  # narrowly, about 650 buffers on this block. The stage mends misses only.
  if {"hold" in $eco_repairs} {
    repair_hold $eco_hold_margin -hold_missed_only
  }
  detailed_placement
  check_placement -verbose

  # ---------------------------------------------------------------- touched nets
  # Nets of every new, resized or moved instance lose their wires and are
  # routed again.
  set added 0
  set resized 0
  set moved 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    if {[dict exists $before $name]} {
      set was [dict get $before $name]
      if {$was eq $now} { continue }
      if {[lindex $was 0] ne [lindex $now 0]} { incr resized } else { incr moved }
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  set removed [expr {[dict size $before] + $added - [llength [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} { continue } ; set inst }]]}]
  # The nets of the router's last violations are routed again from scratch.
  if {"drc" in $eco_repairs} {
    set violated [violation_nets $run_dir/5_route.drc]
    puts "eco: [dict size $violated] nets in the router's violations"
    set touched [dict merge $touched $violated]
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: $added instances added, $removed removed, $resized resized, $moved moved,\
    [dict size $touched] nets to route again"

  # ---------------------------------------------------------------- route
  global_route -end_incremental
  filler_placement $tech_fill_cells
  global_connect
  lassign $signal_layers bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $run_dir/5_eco.drc -verbose 1

  # ---------------------------------------------------------------- reports
  # Saved before extraction, which drops the router's patches
  save_stage 5_eco
  extract_parasitics -for_timing -ext_model_file $tech_platform_dir/rcx_patterns.rules
  read_constraints_on_wires
  report_stage 5_eco
}

if {[llength $eco_repairs]} {
  run_eco
} else {
  puts "eco: no repairs"
  save_stage 5_eco
}
