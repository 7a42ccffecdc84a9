# ============================================================================
# synth.tcl : gatesyn script, RTL to ASAP7 gates at SS
# ============================================================================
# gatesyn tools/synth.tcl TECH SDC LAYER_RC TOP RAS_DEPTH NETLIST REPORT_DIR STAGE_DIR RTL...

lassign $argv tech_file sdc_file layer_rc_file top ras_depth netlist report_dir stage_dir
set rtl_files [lrange $argv 8 end]
source $tech_file
file mkdir $report_dir
set_thread_count 4

# ============================================================================
# Libraries
# ============================================================================
# SS only, RVT then LVT. SLVT stays out of synthesis and is left to timing
# repair after placement, where the 28% cap is spent on extracted paths.
# The macros' Liberty comes last because the first file sets the units.
foreach vt {R L} {
  read_liberty $tech_liberty($vt,SS)
}
foreach macro [lsort [array names tech_macro_lib]] {
  read_liberty $tech_macro_lib($macro)
}
set_dont_use -quiet $tech_dont_use

read_lef $tech_technology_lef
foreach vt {R L} {
  read_lef $tech_cell_lef($vt)
}
foreach macro [lsort [array names tech_macro_lef]] {
  read_lef $tech_macro_lef($macro)
}
flow_source $layer_rc_file

# ============================================================================
# Design
# ============================================================================
read_rtl -top $top -parameter RAS_DEPTH=$ras_depth $rtl_files

# Registers keep their RTL names and are never merged, so that the netlist
# pairs register by register with the RTL in every later check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

set_tie_cells -high $tech_tie_high -low $tech_tie_low -per_port

# ============================================================================
# Constraints and build
# ============================================================================
read_sdc -read_dir /opt/signoff $sdc_file
synthesize -stages $stage_dir

# ============================================================================
# Reports
# ============================================================================
report_results                  > $report_dir/results.txt
report_estimate -path_count 4   > $report_dir/estimate.txt
report_checks -path_count 20    > $report_dir/checks.txt
report_cell_usage -flat         > $report_dir/cells.txt
report_memories                 > $report_dir/memories.txt
report_check_types -violators   > $report_dir/electrical.txt
write_register_record -flat       $report_dir/registers.tsv

# Slack by ideal clocks and fan-out wires, before any buffering or repair
set timing [open $report_dir/timing.tsv w]
puts $timing "ideal_slack_ps\t[format %.1f [worst_slack -max]]"
puts $timing "ideal_tns_ps\t[format %.1f [total_negative_slack -max]]"
close $timing

write_netlist $netlist
