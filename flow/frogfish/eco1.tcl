# ============================================================================
# eco1.tcl : ECO 1, predictor controls in CONTROL bits 5:4
# ============================================================================

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/scan.tcl
source [file dirname [info script]]/../lib/eco_patch.tcl
open_stage $::env(LAYOUT_ECO_BASE) 1
set block [ord::get_db_block]

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

global_route -start_incremental
eco_save_fill
estimate_parasitics -placement

# ---------------------------------------------------------------- register names
# New flops take the names that synthesis gives the patched RTL's registers.
set control_flop(4)  {u_config_regs.control[4]$_SDFFE_PP0P_}
set control_flop(5)  {u_config_regs.control[5]$_SDFFE_PP0P_}
set core_flop(4)     {u_config_regs.static_direction$_DFF_P_}
set core_flop(5)     {u_config_regs.stack_off$_DFF_P_}
set flop_master      SDFHx1_ASAP7_75t_R

# ---------------------------------------------------------------- released nets
# The CONTROL write of bits 3:0 is AO221(q, !write, data, write, in_reset)
# in front of each flop's hold buffer. Its write strobe and reset serve the
# new bits.
set control_driver [lindex [eco_driver [eco_unbuffered [eco_pin_net {u_config_regs.control[0]$_SDFFE_PP1P_} D]]] 0]
if {![regexp {^AO221} [[$control_driver getMaster] getName]]} {
  error "eco1: CONTROL bit 0 is written by [[$control_driver getMaster] getName], not AO221"
}
if {[eco_unbuffered [[$control_driver findITerm B1] getNet]] ne [eco_unbuffered [eco_input_net {axi_wdata[0]}]]} {
  error "eco1: CONTROL bit 0 does not take axi_wdata\[0\] on B1"
}
set control_write [[$control_driver findITerm B2] getNet]
set in_reset_inverter [lindex [eco_driver [[$control_driver findITerm C] getNet]] 0]
if {![regexp {^INV} [[$in_reset_inverter getMaster] getName]]} { error "eco1: no reset inverter on C" }
set axi_reset_n [[$in_reset_inverter findITerm A] getNet]

# The read data register of a bit takes AO32 of the read handshake, which
# A2 carries.
set read_driver [lindex [eco_driver [eco_pin_net {u_axi_slave.read_data[4]$_DFFE_PP_} D]] 0]
if {![regexp {^AO32} [[$read_driver getMaster] getName]]} { error "eco1: read data bit 4 is not AO32" }
set read_handshake [[$read_driver findITerm A2] getNet]

# ---------------------------------------------------------------- AXI domain
# control[b] <= reset ? 0 : write ? wdata[b] : control[b], on the clock
# leaf of the nearest CONTROL flop, so that the port registers keep their
# clock arrival
set control_flops [lmap bit {0 1 2 3} { set name "u_config_regs.control\[$bit\]\$_SDFFE_PP1P_" }]
foreach bit {4 5} {
  set anchor [eco_mean_of_nets [list $control_write [eco_input_net "axi_wdata\[$bit\]"]]]
  set leaf [eco_leaf_of_nearest $control_flops $anchor]
  set flop [eco_scan_flop $flop_master $control_flop($bit) axi_clk $leaf $anchor "eco1_control${bit}_qn" \
    $scan_late_penalty]
  set q_n [[$flop findITerm QN] getNet]
  set hold [eco_net "eco1_control${bit}_hold"]
  set next [eco_net "eco1_control${bit}_next"]
  set d [eco_net "eco1_control${bit}_d"]
  eco_cell NOR2x1_ASAP7_75t_R "eco1_control${bit}_keep" [list A $control_write B $q_n Y $hold]
  eco_cell AO21x1_ASAP7_75t_R "eco1_control${bit}_write" \
    [list A1 $control_write A2 [eco_input_net "axi_wdata\[$bit\]"] B $hold Y $next]
  eco_cell AND2x2_ASAP7_75t_R "eco1_control${bit}_reset" [list A $next B $axi_reset_n Y $d]
  [$flop findITerm D] connect $d
  set control($bit) [eco_net "eco1_control${bit}"]
  eco_cell INVx1_ASAP7_75t_R "eco1_control${bit}_q" [list A $q_n Y $control($bit)]
}

# ---------------------------------------------------------------- CONTROL read
# Bits 5:4 of a read at 0x004 join the read data, whose old value there is
# zero: read_data[b] gets (handshake & address == 0x004 & control[b]) ORed in.
foreach {name bits} {high {11 10 9 8 7} low {6 5 4 3 1}} {
  set inputs {}
  foreach pin {A B C D E} bit $bits { lappend inputs $pin [eco_input_net "axi_araddr\[$bit\]"] }
  set address_$name [eco_net "eco1_address_${name}_any"]
  eco_cell OR5x1_ASAP7_75t_R "eco1_address_$name" [concat $inputs [list Y [set address_$name]]]
}
set address_zeros [eco_net eco1_address_rest_zero]
eco_cell NOR3x1_ASAP7_75t_R eco1_address_zeros \
  [list A $address_high B $address_low C [eco_input_net {axi_araddr[0]}] Y $address_zeros]
set control_read [eco_net eco1_control_read_net]
eco_cell AND3x1_ASAP7_75t_R eco1_control_read \
  [list A $read_handshake B $address_zeros C [eco_input_net {axi_araddr[2]}] Y $control_read]
foreach bit {4 5} {
  eco_gate_pin "u_axi_slave.read_data\[$bit\]\$_DFFE_PP_" D AO21x1_ASAP7_75t_R "eco1_read${bit}" \
    [list A1 $control_read A2 $control($bit) B %in]
}

# ---------------------------------------------------------------- counter high bits
# Only the high bit of each counter reaches the P2 register.
set counter_flops [lsort [lmap inst [$block getInsts] {
  if {![regexp {^u_direction_table\.group_counters\\?\[\d+\\?\]} [$inst getName]]} { continue }
  $inst getName
}]]
if {[llength $counter_flops] != 8} { error "eco1: [llength $counter_flops] counter group flops, not 8" }

# ---------------------------------------------------------------- way types
# Each way type register pair is found by the macro pins that drive it:
# rd_out[61] is type bit 0 and rd_out[62] type bit 1.
set type_flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_btb\.way_type\\?\[\d+\\?\]} [$inst getName]]} { continue }
  lassign [eco_driver [[$inst findITerm D] getNet]] macro pin
  if {$macro eq "port" || ![regexp {^u_btb\.g_way\\?\[(\d+)\\?\]\.} [$macro getName] -> way]} {
    error "eco1: [$inst getName] is not fed by a BTB way macro"
  }
  switch -- $pin {
    {rd_out[61]} { dict set type_flops $way 0 [$inst getName] }
    {rd_out[62]} { dict set type_flops $way 1 [$inst getName] }
    default { error "eco1: [$inst getName] is fed by $pin" }
  }
}
if {[dict size $type_flops] != 4} { error "eco1: way types of [dict size $type_flops] ways, not 4" }

# ---------------------------------------------------------------- core domain copies
# Loaded every cycle without reset, as the thread enables are. Each sits
# among the registers that it gates.
set gated(4) $counter_flops
set gated(5) {}
dict for {way pair} $type_flops { lappend gated(5) {*}[dict values $pair] }
foreach bit {4 5} {
  set xs {}
  set ys {}
  foreach name $gated($bit) {
    lassign [eco_center [eco_inst $name]] x y
    lappend xs $x
    lappend ys $y
  }
  set anchor [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
  set flop [eco_scan_flop $flop_master $core_flop($bit) core_clk [eco_nearest_leaf core_clk $anchor] $anchor \
    "eco1_core${bit}_qn" $scan_late_penalty]
  [$flop findITerm D] connect $control($bit)
  set core_n($bit) [[$flop findITerm QN] getNet]
}
set stack_off [eco_net eco1_stack_off_net]
eco_cell INVx1_ASAP7_75t_R eco1_stack_off [list A $core_n(5) Y $stack_off]

# ---------------------------------------------------------------- gates
foreach name $counter_flops {
  regexp {\[(\d+)\\?\]} $name -> index
  if {$index % 2 != 1} { error "eco1: counter group flop $name holds a low bit" }
  eco_gate_pin $name D AND2x2_ASAP7_75t_R "eco1_counter$index" [list A %in B $core_n(4)]
}

# A call (2) or return (3) is taken as a jump (1): bit 1 is cleared, and
# bit 0 is set where bit 1 was.
foreach way [lsort [dict keys $type_flops]] {
  set bit1 [eco_gate_pin [dict get $type_flops $way 1] D AND2x2_ASAP7_75t_R "eco1_way${way}_type1" \
    [list A %in B $core_n(5)]]
  eco_gate_pin [dict get $type_flops $way 0] D AO21x1_ASAP7_75t_R "eco1_way${way}_type0" \
    [list A1 $bit1 A2 $stack_off B %in]
}

# ---------------------------------------------------------------- place and route
eco_place
eco_route $run_dir eco1_fill_

# ---------------------------------------------------------------- changes
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} { continue }
  set name [$inst getName]
  if {![dict exists $start_insts $name]} { incr added ; continue }
  lassign [dict get $start_insts $name] master x y
  if {$master ne [[$inst getMaster] getName]} { incr resized }
  if {[list $x $y] ne [$inst getOrigin]} { incr moved }
}
puts "eco1: $added instances added, $resized resized, $moved start instances moved,\
  [dict size $eco_touched] nets routed again"
if {$moved} { error "eco1: $moved start instances moved" }
set summary [open $run_dir/6_final.eco w]
puts $summary "added [lsort [lmap inst $eco_new_insts { $inst getName }]]"
puts $summary "displaced_fill [lsort $eco_displaced_fill]"
puts $summary "rerouted [lsort [dict keys $eco_touched]]"
close $summary

# ---------------------------------------------------------------- outputs
# Saved before extraction, which drops the router's patches
save_stage 6_final
write_verilog $run_dir/6_final.v

# Chains as now stitched, with each chain's clock from the start's report
set base_report [open $::env(LAYOUT_ECO_BASE_SCAN)]
gets $base_report
set chain_clock [dict create]
while {[gets $base_report line] >= 0} { dict set chain_clock [lindex $line 0] [lindex $line 1] }
close $base_report
set chain_report [open $run_dir/6_final.scan w]
puts $chain_report [format "%-6s %-9s %s" chain clock flops]
set index 0
foreach chain [lindex [traced_chains scan_in $scan_chain_ports] 0] {
  puts $chain_report [format "%-6s %-9s %s" $index [dict get $chain_clock $index] [llength $chain]]
  incr index
}
close $chain_report

# ---------------------------------------------------------------- timing report
extract_parasitics -ext_model_file $tech_platform_dir/rcx_patterns.rules
write_spef $run_dir/6_final_router.spef
read_spef $run_dir/6_final_router.spef
read_constraints_on_wires
write_sdc $run_dir/6_final.sdc
report_stage 6_final
report_clock_skew > $run_dir/6_final.skew
report_checks -path_delay max -through [get_pins eco1_*/Y] -digits 1 -format end -group_path_count 20 \
  >> $run_dir/6_final.rpt
report_checks -path_delay min -through [get_pins eco1_*/Y] -digits 1 -format end -group_path_count 20 \
  >> $run_dir/6_final.rpt
