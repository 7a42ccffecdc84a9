# ============================================================================
# eco_metal.tcl : metal-only change on a routed database
# ============================================================================

# A level's ECO script opens its base with metal_eco_open, takes spare cells
# with metal_eco_spare, reconnects pins with metal_eco_connect, and ends with
# metal_eco_route and metal_eco_finish. Cells are never added, removed,
# resized or moved, fill included; only the wires of the nets whose pins
# change are removed and routed again.

source [file dirname [info script]]/eco_patch.tcl

set metal_eco_spares {}

# ---------------------------------------------------------------- start
proc metal_eco_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $cells
}

# Length and entry count of each clock net's wire, which the router may
# change while it clears room for the touched nets
proc metal_eco_clock_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} { continue }
    dict set wires [$net getName] [list [[$net getWire] getLength] [[$net getWire] length]]
  }
  return $wires
}

proc metal_eco_open {odb} {
  global metal_eco_start metal_eco_clocks
  open_stage $odb 1
  set metal_eco_start [metal_eco_snapshot]
  set metal_eco_clocks [metal_eco_clock_wires]
  global_route -start_incremental
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- spares
# A spare is taken by name. Its dont_touch is lifted so that its pins can
# move, and put back by metal_eco_finish.
proc metal_eco_spare {name} {
  global metal_eco_spares
  if {![string match spare_* $name]} { error "eco: $name is no spare cell" }
  set inst [eco_inst $name]
  if {$inst in $metal_eco_spares} { error "eco: spare $name taken twice" }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm isSpecial]} { continue }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![regexp {^SDF} [[$inst getMaster] getName]]} {
      error "eco: spare $name already drives [$net getName]"
    }
  }
  $inst setDoNotTouch 0
  lappend metal_eco_spares $inst
  return $inst
}

# The net on a spare's output pin, made if the pin is open
proc metal_eco_output {name {pin Y}} {
  set iterm [[eco_inst $name] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [eco_net "${name}_[string tolower $pin]"]
    $iterm connect $net
    eco_touch $net
  }
  return $net
}

# Moves a pin to a net. A start cell's pin may only move onto a spare's
# output, so that every start cell keeps its function but for the change.
proc metal_eco_connect {inst_name pin net} {
  global metal_eco_spares
  set inst [eco_inst $inst_name]
  if {$inst ni $metal_eco_spares && ![string match spare_* [eco_driver_name $net]]} {
    error "eco: $inst_name/$pin may only move to a spare's output"
  }
  return [eco_move_pin $inst_name $pin $net]
}

proc eco_driver_name {net} {
  lassign [eco_driver $net] inst pin
  if {$inst eq "port"} { return $pin }
  return [$inst getName]
}

# ---------------------------------------------------------------- route
# The touched nets lose their wires and are routed again between the fill
# and the cells as they stand.
proc metal_eco_route {run_dir} {
  global eco_touched signal_layers
  foreach net [dict values $eco_touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $eco_touched] nets to route again"
  global_route -end_incremental
  lassign $signal_layers bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $run_dir/6_final.drc -verbose 1
}

# ---------------------------------------------------------------- check and record
# Stops if any cell was added, removed, resized, moved or turned, and writes
# the spares used, the nets routed again and any clock net whose wire the
# router changed. A changed clock wire is timed by sign-off like any other.
proc metal_eco_finish {run_dir} {
  global metal_eco_start metal_eco_spares eco_touched metal_eco_clocks
  foreach inst $metal_eco_spares { $inst setDoNotTouch [expr {![regexp {^SDF} [[$inst getMaster] getName]]}] }
  set now [metal_eco_snapshot]
  set changed {}
  dict for {name cell} $metal_eco_start {
    if {![dict exists $now $name]} { lappend changed "$name removed" ; continue }
    if {[dict get $now $name] ne $cell} { lappend changed "$name [dict get $now $name], was $cell" }
  }
  dict for {name cell} $now {
    if {![dict exists $metal_eco_start $name]} { lappend changed "$name added" }
  }
  puts "eco: [llength $metal_eco_spares] spares used, [dict size $eco_touched] nets routed again,\
    [llength $changed] cells changed"
  if {[llength $changed]} { error "eco: cells changed: [join [lrange $changed 0 9] {; }]" }
  set clocks_now [metal_eco_clock_wires]
  set clock_changes {}
  dict for {name wire} $metal_eco_clocks {
    if {![dict exists $clocks_now $name] || [dict get $clocks_now $name] ne $wire} { lappend clock_changes $name }
  }
  puts "eco: [llength $clock_changes] clock nets rerouted by the router: $clock_changes"
  set summary [open $run_dir/6_final.eco w]
  puts $summary "spares [lsort [lmap inst $metal_eco_spares { $inst getName }]]"
  puts $summary "rerouted [lsort [dict keys $eco_touched]]"
  puts $summary "clock_rerouted [lsort $clock_changes]"
  close $summary
}
