# ============================================================================
# frogfish_1ghz_func.sdc : functional mode constraints of the 1.0 GHz grade
# ============================================================================
# Clocks from the grade's clock file, interfaces from the file that both
# grades share, whose outside delays stay the same in ps.

# ============================================================================
# Clocks
# ============================================================================
source [file join [file dirname [info script]] frogfish_1ghz_clocks.sdc]

# ============================================================================
# Test pins
# ============================================================================
# Functional mode: scan shift is off, so every scan mux passes functional data
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in use
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Interfaces
# ============================================================================
source [file join [file dirname [info script]] frogfish_ports.sdc]

# ---------------------------------------------------------------- scan and test ports, core_clk
# The chains carry nothing in this mode. Their ports keep 40% of the core_clk
# period outside, as in shift mode, so that the chain ends stay timed. Every
# axi_clk edge is also a core_clk edge, so chains of either domain are timed
# against core_clk alone.
frogfish_port_budget $core_outside [expr {round(0.4 * $core_period)}] \
  [get_ports {scan_in* scan_en test_mode}] \
  [get_ports scan_out*]
