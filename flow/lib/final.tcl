# ============================================================================
# final.tcl : final checks, database, extraction and netlist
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
write_sdc $run_dir/6_final.sdc

# ---------------------------------------------------------------- extraction
extract_parasitics -ext_model_file $tech_platform_dir/rcx_patterns.rules
write_spef $run_dir/6_final.spef
read_spef $run_dir/6_final.spef
report_stage 6_final
report_clock_skew > $run_dir/6_final.skew
report_clock_latency >> $run_dir/6_final.skew
