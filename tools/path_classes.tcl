# ============================================================================
# path_classes.tcl : worst setup path of every endpoint of a routed layout
# ============================================================================
# laypnr -exit tools/path_classes.tcl, with the layout environment of
# tools/layout.mk and PATHS_ODB, PATHS_SPEF and PATHS_OUT. The layout's
# database and its OpenRCX parasitics are timed at the slow corner under
# LAYOUT_SDC with propagated clocks, as sign-off times them, and each
# endpoint's worst path is written as one line: endpoint, startpoint, slack
# and the launching and capturing clocks. tools/path_classes.py sorts the
# lines into the loop's path classes.

source [file dirname [info script]]/../flow/lib/setup.tcl
foreach name {PATHS_ODB PATHS_SPEF PATHS_OUT} {
  if {![info exists ::env($name)]} { error "path_classes: $name is not set" }
}
read_physical
read_timing
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
source $block_dir/layer_rc.tcl
read_spef -corner slow $::env(PATHS_SPEF)
read_constraints_on_wires
set_case_analysis 0 [get_ports scan_en]

# An unclocked start (an input under a max delay) has no clock
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} { return none }
  return [get_name $clock]
}

set ends [find_timing_paths -path_delay max -corner slow -sort_by_slack \
  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set out [open $::env(PATHS_OUT) w]
puts $out "endpoint\tstartpoint\tslack_ps\tlaunch\tcapture"
set count 0
foreach path_end $ends {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  set slack [get_property $path_end slack]
  set launch [clock_name [get_property $path_end startpoint_clock]]
  set capture [clock_name [get_property $path_end endpoint_clock]]
  puts $out [format "%s\t%s\t%.1f\t%s\t%s" $endpoint $startpoint $slack $launch $capture]
  incr count
}
close $out
puts "path_classes: $count endpoints written to $::env(PATHS_OUT)"
