# ============================================================================
# frogfish_func.sdc : functional mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# ---------------------------------------------------------------- core_clk, 900 MHz
create_clock -name core_clk -period 1111 -waveform {0 555.5} [get_ports core_clk]

# ---------------------------------------------------------------- axi_clk, 450 MHz
# axi_clk comes from the core_clk source at half the rate, and its rising edge
# falls on every second core_clk edge. Paths between the two are timed as
# synchronous transfers, so there is no clock group or false path between them.
create_clock -name axi_clk -period 2222 -waveform {0 1111} [get_ports axi_clk]

# ---------------------------------------------------------------- uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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
frogfish_port_budget $core_outside 444 \
  [get_ports {scan_in* scan_en test_mode}] \
  [get_ports scan_out*]
