# ============================================================================
# eco2_points.tcl : slack at ECO 2's gating points and spare flops
# ============================================================================
# Run by the layout tool with the layout environment and POINTS_ODB,
# POINTS_SPEF, POINTS_CORNER (slow or fast) and POINTS_OUT. One corner is
# loaded, as sign-off times it. Each line gives a pin, its setup or hold
# slack, its clock arrival where it is a clock pin, and its place.

source [file dirname [info script]]/../lib/setup.tcl
foreach name {POINTS_ODB POINTS_SPEF POINTS_CORNER POINTS_OUT} {
  if {![info exists ::env($name)]} { error "eco2_points: $name is not set" }
}
set corner $::env(POINTS_CORNER)
set corner_names [list $corner]
read_physical
read_timing
read_db $::env(POINTS_ODB)
set ::clock_tree_built 1
source $block_dir/layer_rc.tcl
read_spef -corner $corner $::env(POINTS_SPEF)
read_constraints_on_wires
set_case_analysis 0 [get_ports scan_en]
read_spef -corner $corner $::env(POINTS_SPEF)

set out [open $::env(POINTS_OUT) w]
puts $out "kind\tpin\tslack_ps\tclock_ps\tx_um\ty_um"
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set slack_field [expr {$corner eq "slow" ? "slack_max" : "slack_min"}]
set arrival_field [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]

proc place_of {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  lassign [inst_xy $inst] x y
  return [list [format %.1f [expr {$x / 1000.0}]] [format %.1f [expr {$y / 1000.0}]]]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc endpoint_line {kind pin_name} {
  global out slack_field arrival_field
  set pin [get_pins $pin_name]
  set slack [get_property $pin $slack_field]
  set inst_name [get_full_name [get_cells -of_objects $pin]]
  set clock_pin [get_pins -quiet "$inst_name/CLK"]
  set clock [expr {$clock_pin eq "" ? "" : [format %.1f [get_property $clock_pin $arrival_field]]}]
  puts $out [join [list $kind $pin_name [format %.1f $slack] $clock {*}[place_of $inst_name]] \t]
}

# ---------------------------------------------------------------- gating points
# The update port's branch-valid registers, CONTROL bit 5 (the write path
# that bit 6 copies), its core copy, and the read data register of bit 6
foreach name [list {u_update_unit.branch_valid[0]$_DFF_P_} {u_update_unit.branch_valid[1]$_DFF_P_} \
                   {u_config_regs.control[5]$_SDFFE_PP0P_} {u_config_regs.stack_off$_DFF_P_} \
                   {u_axi_slave.read_data[6]$_DFFE_PP_}] {
  endpoint_line point "$name/D"
}

# ---------------------------------------------------------------- spare flops
# A spare flop whose D has left its tie is a register of a change, and its
# D is reported as a point too.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_*_flop [$inst getName]]} { continue }
  set driver_master ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver_master [[[$iterm getInst] getMaster] getName] }
  }
  if {![string match TIE* $driver_master]} { endpoint_line used "[$inst getName]/D" }
  set clock_pin [get_pins "[$inst getName]/CLK"]
  set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
  puts $out [join [list spare_$clock [$inst getName] "" [format %.1f [get_property $clock_pin $arrival_field]] \
    {*}[place_of [$inst getName]]] \t]
}
close $out
puts "eco2_points: written to $::env(POINTS_OUT)"
