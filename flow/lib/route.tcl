# ============================================================================
# route.tcl : global route, repair on routes and detailed route
# ============================================================================

source [file dirname [info script]]/setup.tcl
open_stage $run_dir/4_cts.odb 1

# ---------------------------------------------------------------- global route
# The router writes a congestion report only where overflow is left
file delete -force $run_dir/5_route.congestion.rpt $run_dir/5_1_grt.congestion.rpt
global_route -verbose -congestion_report_file $run_dir/5_route.congestion.rpt
if {[file exists $run_dir/5_route.congestion.rpt]} {
  file rename $run_dir/5_route.congestion.rpt $run_dir/5_1_grt.congestion.rpt
}
estimate_parasitics -global_routing
read_constraints_on_wires
report_stage 5_1_grt

# ---------------------------------------------------------------- repair
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin $setup_margin(grt)
repair_hold $hold_margin(grt)
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
read_constraints_on_wires
report_stage 5_2_grt
write_slack_file 5_grt
write_hold_file 5_grt
write_hold_buffers 5_grt

# ---------------------------------------------------------------- fill
# Decap and filler cells go in before the detailed route, which then keeps
# its wires clear of them. Placed afterwards, decaps can break spacing.
filler_placement $tech_fill_cells
global_connect

# ---------------------------------------------------------------- detailed route
lassign $signal_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $run_dir/5_route.drc -verbose 1

# ---------------------------------------------------------------- antennas
# The kit's LEF has no antenna rules and no diode cell, so there is nothing
# to repair. The check records that nothing is found.
check_antennas -report_file $run_dir/5_route.antenna
save_stage 5_route
