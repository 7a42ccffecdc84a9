# ============================================================================
# eco2.tcl : ECO 2, CONTROL bit 6 TRAIN_OFF from spare cells
# ============================================================================

source [file dirname [info script]]/../lib/setup.tcl
source [file dirname [info script]]/../lib/scan.tcl
source [file dirname [info script]]/../lib/eco_metal.tcl
metal_eco_open $::env(LAYOUT_ECO_BASE)

# ---------------------------------------------------------------- spares
# Chosen by timing on the spare base (doc/eco2.rst)
set axi_cluster   spare_33
set core_cluster  spare_06
set read_cluster  spare_29

# The net that the logic reads behind an input port's buffer and any hold
# buffers in series with it
proc port_logic_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set loads [$net getITerms]
    if {[llength $loads] != 1} { return $net }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm Y] getNet]
  }
}

# ---------------------------------------------------------------- nets of CONTROL bit 5
# Bit 5 is written by AO33(reset_n, write_n, q, reset_n, write, wdata[5]),
# through any hold buffers, into its D. Its reset, write strobe and inverse
# serve bit 6.
set bit5 {u_config_regs.control[5]$_SDFFE_PP0P_}
lassign [eco_driver [eco_unbuffered [eco_pin_net $bit5 D]]] write_gate pin
if {![regexp {^AO33} [[$write_gate getMaster] getName]]} {
  error "eco2: CONTROL bit 5 is written by [[$write_gate getMaster] getName], not AO33"
}
foreach pin {A1 A2 A3 B1 B2 B3} { set at($pin) [[$write_gate findITerm $pin] getNet] }
if {$at(A1) ne $at(B1)} { error "eco2: bit 5's AO33 has no common reset on A1 and B1" }
if {[eco_unbuffered $at(B3)] ne [eco_unbuffered [eco_input_net {axi_wdata[5]}]]} {
  error "eco2: bit 5's AO33 does not take axi_wdata\[5\] on B3"
}
lassign [eco_driver $at(A2)] inverter pin
if {![regexp {^INV} [[$inverter getMaster] getName]] || [[$inverter findITerm A] getNet] ne $at(B2)} {
  error "eco2: bit 5's AO33 A2 is not the inverse of its write strobe B2"
}
set axi_reset_n $at(A1)
set write_n     $at(A2)
set write       $at(B2)

# ---------------------------------------------------------------- CONTROL bit 6
# control[6] <= reset ? 0 : write ? wdata[6] : control[6]
set flop [metal_eco_spare ${axi_cluster}_flop]
foreach role {inv0 inv1 aoi nor0 buf nand0 nor1} { metal_eco_spare ${axi_cluster}_$role }
set control_n [[$flop findITerm QN] getNet]
set control [metal_eco_output ${axi_cluster}_inv0]
metal_eco_connect ${axi_cluster}_inv0 A $control_n
set in_reset [metal_eco_output ${axi_cluster}_inv1]
metal_eco_connect ${axi_cluster}_inv1 A $axi_reset_n
# wdata[6] has no hold buffer of its own and met hold at FF by 9.7 ps
# through the multiplexer alone, below the 12 ps that port paths keep. A
# NAND2 and a NOR2, each with its other input left on its tie, add two
# stages of delay.
set data_n [metal_eco_output ${axi_cluster}_nand0]
metal_eco_connect ${axi_cluster}_nand0 A [port_logic_net {axi_wdata[6]}]
set data [metal_eco_output ${axi_cluster}_nor1]
metal_eco_connect ${axi_cluster}_nor1 A $data_n
set next_n [metal_eco_output ${axi_cluster}_aoi]
metal_eco_connect ${axi_cluster}_aoi A1 $write
metal_eco_connect ${axi_cluster}_aoi A2 $data
metal_eco_connect ${axi_cluster}_aoi B1 $write_n
metal_eco_connect ${axi_cluster}_aoi B2 $control
set next [metal_eco_output ${axi_cluster}_nor0]
metal_eco_connect ${axi_cluster}_nor0 A $next_n
metal_eco_connect ${axi_cluster}_nor0 B $in_reset
metal_eco_connect ${axi_cluster}_flop D $next
set control_far [metal_eco_output ${axi_cluster}_buf]
metal_eco_connect ${axi_cluster}_buf A $control

# ---------------------------------------------------------------- core copy and gates
# train_off is loaded every cycle without reset. Each branch-valid register
# of the update port loads INV(NAND2(valid, train_off_n)).
set copy [metal_eco_spare ${core_cluster}_flop]
metal_eco_connect ${core_cluster}_flop D $control_far
set train_off_n [[$copy findITerm QN] getNet]
foreach bit {0 1} {
  set register "u_update_unit.branch_valid\[$bit\]\$_DFF_P_"
  metal_eco_spare ${core_cluster}_nand$bit
  metal_eco_spare ${core_cluster}_inv$bit
  set valid [eco_pin_net $register D]
  set kept_n [metal_eco_output ${core_cluster}_nand$bit]
  metal_eco_connect ${core_cluster}_nand$bit A $valid
  metal_eco_connect ${core_cluster}_nand$bit B $train_off_n
  set kept [metal_eco_output ${core_cluster}_inv$bit]
  metal_eco_connect ${core_cluster}_inv$bit A $kept_n
  metal_eco_connect $register D $kept
}

# ---------------------------------------------------------------- CONTROL read
# read_data[6] loads OAI22(q_n, handshake, X, handshake_n), through any
# hold buffers, X being the inverse of the read value. Bit 5's read gate takes control[5]'s QN beside
# the two address terms that are both low when CONTROL is read, on A1 and
# A2, with A1 again on B1.
set read6 {u_axi_slave.read_data[6]$_DFFE_PP_}
lassign [eco_driver [eco_unbuffered [eco_pin_net $read6 D]]] read_gate pin
if {![regexp {^OAI22} [[$read_gate getMaster] getName]]} {
  error "eco2: read data bit 6 is loaded by [[$read_gate getMaster] getName], not OAI22"
}
if {[[$read_gate findITerm A1] getNet] ne [eco_pin_net $read6 QN]} {
  error "eco2: read data bit 6's OAI22 does not hold its own QN on A1"
}
set read_value_n [[$read_gate findITerm B1] getNet]
set select_gate NULL
foreach iterm [[eco_pin_net $bit5 QN] getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^OA331} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A3"} { set select_gate $inst }
}
if {$select_gate eq "NULL"} { error "eco2: no OA331 takes CONTROL bit 5 on A3" }
if {[[$select_gate findITerm A1] getNet] ne [[$select_gate findITerm B1] getNet]} {
  error "eco2: bit 5's read gate has no common term on A1 and B1"
}
foreach role {nor0 inv0 aoi} { metal_eco_spare ${read_cluster}_$role }
set select [metal_eco_output ${read_cluster}_nor0]
metal_eco_connect ${read_cluster}_nor0 A [[$select_gate findITerm A1] getNet]
metal_eco_connect ${read_cluster}_nor0 B [[$select_gate findITerm A2] getNet]
set read_value [metal_eco_output ${read_cluster}_inv0]
metal_eco_connect ${read_cluster}_inv0 A $read_value_n
set joined_n [metal_eco_output ${read_cluster}_aoi]
metal_eco_connect ${read_cluster}_aoi A1 $select
metal_eco_connect ${read_cluster}_aoi A2 $control
metal_eco_connect ${read_cluster}_aoi B1 $read_value
metal_eco_connect ${read_cluster}_aoi B2 $read_value
metal_eco_connect [$read_gate getName] B1 $joined_n

# ---------------------------------------------------------------- route and record
metal_eco_route $run_dir
metal_eco_finish $run_dir

# ---------------------------------------------------------------- outputs
# Saved before extraction, which drops the router's patches
save_stage 6_final
write_verilog $run_dir/6_final.v
file copy -force $::env(LAYOUT_ECO_BASE_SCAN) $run_dir/6_final.scan

extract_parasitics -ext_model_file $tech_platform_dir/rcx_patterns.rules
write_spef $run_dir/6_final_router.spef
read_spef $run_dir/6_final_router.spef
read_constraints_on_wires
write_sdc $run_dir/6_final.sdc
report_stage 6_final
report_checks -path_delay max -through [get_pins spare_*/Y] -digits 1 -format end -group_path_count 20 \
  >> $run_dir/6_final.rpt
report_checks -path_delay min -through [get_pins spare_*/Y] -digits 1 -format end -group_path_count 20 \
  >> $run_dir/6_final.rpt
