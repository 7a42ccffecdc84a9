# ============================================================================
# extract.tcl : hand-off parasitics of the final layout
# ============================================================================

source [file dirname [info script]]/setup.tcl
read_physical
read_def $run_dir/6_final.def

# ---------------------------------------------------------------- via resistance
# The table is read in a child interpreter, away from its set_layer_rc calls.
# Without Liberty loaded those would put the kohm values into the database
# as ohms, a thousand times too low.
set reader [interp create]
$reader eval {
  proc set_layer_rc {args} {}
  proc set_wire_rc {args} {}
}
$reader eval [list source $block_dir/layer_rc.tcl]
set via_rc_table [$reader eval {set via_rc_table}]
interp delete $reader

# The database holds a cut layer's resistance in ohms a cut
set tech [ord::get_db_tech]
foreach {via resistance} $via_rc_table {
  set layer [$tech findLayer $via]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    error "extract: $via is no cut layer of the technology"
  }
  $layer setResistance [expr {$resistance * 1000.0}]
  puts [format "extract: %s %.1f ohm a cut" $via [$layer getResistance]]
}

# ---------------------------------------------------------------- extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech_platform_dir/rcx_patterns.rules
write_spef $run_dir/6_final.spef
