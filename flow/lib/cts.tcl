# ============================================================================
# cts.tcl : clock trees, timing repair after the tree and legalization
# ============================================================================

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock.tcl
source $block_dir/clock.tcl
open_stage $run_dir/3_place.odb
estimate_parasitics -placement

# ---------------------------------------------------------------- trees
set detached [detach_macro_clocks]
clock_tree_synthesis -buf_list $tech_cts_buffers -root_buf $tech_cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_span \
  -max_skew $cts_max_skew
attach_macro_clocks $detached $macro_halo

# Port budgets count from the registers' mean clock arrival, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

lassign $clock_balance_pair reference trailing
set balance_buffers [balance_clocks $reference $trailing $clock_balance_limit $clock_balance_cell]
if {$balance_buffers > 0} {
  read_constraints
  set_propagated_clock [all_clocks]
}
detailed_placement
estimate_parasitics -placement
report_clock_skew > $run_dir/4_cts.skew
report_clock_latency >> $run_dir/4_cts.skew

# ---------------------------------------------------------------- repair
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin(cts)
repair_timing -hold -hold_margin $hold_margin(cts)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- reports
report_stage 4_cts
report_clock_skew >> $run_dir/4_cts.skew
write_slack_file 4_cts
save_stage 4_cts
