# ============================================================================
# final.tcl : final checks, database, netlist and timing report
# ============================================================================

source [file dirname [info script]]/setup.tcl
open_stage $run_dir/5_eco.odb 1

# ---------------------------------------------------------------- checks
# The router's own count of violations stands in 5_route.drc, and sign-off
# checks the wires again.
check_placement -verbose

# ---------------------------------------------------------------- final database
# Written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog $run_dir/6_final.v

# ---------------------------------------------------------------- timing report
# The report times the router's own parasitics, which hold more net
# capacitance than the hand-off extraction of flow/lib/extract.tcl, so it is
# pessimistic against the views and sign-off. Their SPEF keeps a name of its
# own so that it is never taken for the hand-off file.
extract_parasitics -ext_model_file $tech_platform_dir/rcx_patterns.rules
write_spef $run_dir/6_final_router.spef
read_spef $run_dir/6_final_router.spef
read_constraints_on_wires
# The hand-off constraints count the port budgets from the register that
# the extracted wires put nearest the mean arrival
write_sdc $run_dir/6_final.sdc
report_stage 6_final
write_hold_buffers 6_final
report_clock_skew > $run_dir/6_final.skew
report_clock_latency >> $run_dir/6_final.skew
