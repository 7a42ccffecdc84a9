# ============================================================================
# place.tcl : global placement, scan stitch, repair and legalization
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
open_stage $run_dir/2_floorplan.odb

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -routability_driven -density $place_density

# ---------------------------------------------------------------- scan chains
# Chains are cut by clock domain, so no lockup latch is needed.
set chains [stitch_scan_chains {core_clk axi_clk} $scan_chain_limit $scan_chain_ports scan_in scan_out]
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
report_stage 3_place
check_setup -verbose > $run_dir/3_place.check_setup

# One endpoint a line with its worst setup slack, for comparison with sign-off.
set slack_file [open $run_dir/3_place.slack w]
set unconstrained 0
set endpoints [concat [all_registers -data_pins] [lmap port [all_outputs] {sta::get_port_pin $port}]]
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    set slack CONSTANT
  } elseif {$slack eq "" || abs($slack) > 1e20} {
    set slack INF
    incr unconstrained
  } else {
    set slack [format %.1f $slack]
  }
  puts $slack_file "[get_full_name $pin] $slack"
}
close $slack_file
puts "place: $unconstrained endpoints without a setup check"

save_stage 3_place

# ---------------------------------------------------------------- congestion
# A trial global route after the save judges the placement's routability.
global_route -allow_congestion -verbose -congestion_report_file $run_dir/3_place.congestion.rpt
