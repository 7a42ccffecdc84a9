# ============================================================================
# picture.tcl : layout picture of a stage's DEF with OpenROAD
# ============================================================================
# Run with openroad -gui under QT_QPA_PLATFORM=offscreen. LAYOUT_TECH names
# the technology set-up, PICTURE_DEF and PICTURE_PNG the files. PICTURE_WIDTH
# in pixels and PICTURE_HEATMAP, the name of one of the GUI's heat maps, are
# optional. With PICTURE_GLOBAL_ROUTE the die is first routed globally with
# the block's layers and adjustments (FLOW_BLOCK), for the congestion map.
# PICTURE_HIGHLIGHT, a list of instance name patterns, highlights those
# instances in green, such as the cells of an ECO, PICTURE_HIGHLIGHT_2 a
# second list in red, and PICTURE_LAYERS names the layers drawn (M1 to M7 by
# default, none for cells alone).

source $::env(LAYOUT_TECH)
read_lef $tech_technology_lef
foreach vt $tech_vt_tags { read_lef $tech_cell_lef($vt) }
foreach macro [lsort [array names tech_macro_lef]] { read_lef $tech_macro_lef($macro) }
read_def $::env(PICTURE_DEF)

if {[info exists ::env(PICTURE_GLOBAL_ROUTE)]} {
  source $::env(FLOW_BLOCK)/setup.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
}

# Offscreen there is no view to fit, so the die is named as the area.
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set die  [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]
gui::set_display_controls "Layers/*" visible false
set layers {M1 M2 M3 M4 M5 M6 M7}
if {[info exists ::env(PICTURE_LAYERS)]} { set layers $::env(PICTURE_LAYERS) }
foreach layer $layers {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
# Highlight group 0 is drawn green and group 4 red. Group 1, yellow, was
# hard to tell from green on cells a few pixels wide.
foreach {variable group} {PICTURE_HIGHLIGHT 0 PICTURE_HIGHLIGHT_2 4} {
  if {![info exists ::env($variable)]} { continue }
  foreach pattern $::env($variable) {
    if {![select -type Inst -name $pattern -highlight $group]} {
      puts stderr "picture: no instance matches $pattern"
      exit 1
    }
  }
}
if {[info exists ::env(PICTURE_HEATMAP)]} {
  gui::set_display_controls "Heat Maps/$::env(PICTURE_HEATMAP)" visible true
}
save_image -area $area -width $width $::env(PICTURE_PNG)
exit
