# ============================================================================
# place.tcl : global placement, scan stitch, repair and legalization
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/spares.tcl
open_stage $run_dir/2_floorplan.odb

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -routability_driven -density $place_density

# ---------------------------------------------------------------- spare cells
# Only levels whose settings name spare cells get them
if {[info exists spare_cells]} {
  insert_spares
}

# ---------------------------------------------------------------- scan chains
# Chains are cut by clock domain, so no lockup latch is needed.
set chains [stitch_scan_chains $block_clocks $scan_chain_limit $scan_chain_ports $scan_reset_pins \
  $scan_idle_inputs scan_in scan_out]
set chain_report [open $run_dir/3_place.scan w]
puts $chain_report [format "%-6s %-9s %s" chain clock flops]
foreach entry $chains { puts $chain_report [format "%-6s %-9s %s" {*}$entry] }
close $chain_report

# ---------------------------------------------------------------- port buffers
# Every switching port gets a buffer of its own. buffer_ports leaves out
# inputs under case analysis, so test_mode gets one by hand.
buffer_ports -buffer_cell $tech_port_driver
set test_mode_net [[[ord::get_db_block] findBTerm test_mode] getNet]
insert_buffer -net [$test_mode_net getName] -buffer_cell $tech_port_driver \
  -buffer_name test_mode_port -net_name test_mode_port
if {[info exists port_buffer_hold] && $port_buffer_hold} {
  hold_port_buffers $tech_port_driver
}
if {[info exists spare_cells]} {
  hold_spare_flops
}

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_tie_fanout [lindex $tech_tie_low 0]/[lindex $tech_tie_low 1]
repair_tie_fanout [lindex $tech_tie_high 0]/[lindex $tech_tie_high 1]
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin(place)

# ---------------------------------------------------------------- legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- reports
# report_stage stops on an illegal macro or a loose supply pin, and
# write_slack_file on an endpoint without a setup check.
report_stage 3_place
check_setup -verbose > $run_dir/3_place.check_setup
write_slack_file 3_place
write_verilog $run_dir/3_place.v
save_stage 3_place

# ---------------------------------------------------------------- congestion
# A trial global route after the save judges the placement's routability.
# The router writes its report only where overflow is left.
file delete -force $run_dir/3_place.congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $run_dir/3_place.congestion.rpt
