# ============================================================================
# eco.tcl : hold and slew repair on the routed database
# ============================================================================

source [file dirname [info script]]/setup.tcl
open_stage $run_dir/5_route.odb 1
source $block_dir/eco.tcl

# The repairs run in a proc so that an empty list can skip them.
proc run_eco {} {
  global run_dir block_dir tech_platform_dir tech_fill_cells signal_layers eco_repairs eco_hold_margin
  # ---------------------------------------------------------------- parasitics
  extract_parasitics -ext_model_file $tech_platform_dir/rcx_patterns.rules

  # ---------------------------------------------------------------- snapshot
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }

  # ---------------------------------------------------------------- repair
  remove_fillers
  if {"slew" in $eco_repairs} {
    repair_design -slew_margin 5 -cap_margin 5
  }
  if {"hold" in $eco_repairs} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  check_placement -verbose

  # ---------------------------------------------------------------- touched nets
  # Nets of every new, resized or moved instance lose their wires and are
  # routed again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $touched] nets to route again"

  # ---------------------------------------------------------------- route
  filler_placement $tech_fill_cells
  global_connect
  global_route -verbose
  lassign $signal_layers bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $run_dir/5_eco.drc -verbose 1
  estimate_parasitics -global_routing
  report_stage 5_eco
  save_stage 5_eco
}

if {[llength $eco_repairs]} {
  run_eco
} else {
  puts "eco: no repairs"
  save_stage 5_eco
}
