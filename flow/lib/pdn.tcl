# ============================================================================
# pdn.tcl : power grid from rails to the M9 bump straps
# ============================================================================

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width pitch spacing offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -spacing $spacing -offset $offset
}

# A VDD strap on M9 is centred on every VDD bump column, and the VSS
# straps fall half a strap pitch later, on the VSS bump columns. pdngen
# counts a strap's offset to its centre line from the core origin.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_lx [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set m9_pitch  [expr {$bump_pitch / $m9_straps_per_bump_pitch}]
if {$m9_pitch + $m9_strap_width / 2.0 > $bump_pad / 2.0} {
  error "pdn: the outer M9 straps of a rail would leave its $bump_pad um pads"
}
set m9_offset [expr {fmod([lindex $bump_first(VDD) 0] - $core_lx, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch [format %.3f $m9_pitch] \
  -offset [format %.3f $m9_offset] -starts_with POWER

# ---------------------------------------------------------------- vias
# V6 and V8 arrays need a wider cut pitch than pdngen picks, or spacing fails.
set grid_layers {M1 M2 M5 M6 M7 M8 M9}
foreach lower [lrange $grid_layers 0 end-1] upper [lrange $grid_layers 1 end] {
  if {[dict exists $grid_cut_pitch $lower]} {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $grid_cut_pitch $lower]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper]
  }
}

# ---------------------------------------------------------------- macros
# Macro supply pins are M4 bars across the whole macro, which the core's M5
# straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $grid_macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
