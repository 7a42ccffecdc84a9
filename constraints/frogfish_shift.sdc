# ============================================================================
# frogfish_shift.sdc : scan shift mode constraints
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# ---------------------------------------------------------------- core_clk, 100 MHz shift
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]

# ---------------------------------------------------------------- axi_clk, 100 MHz shift
# Both clocks come from one source and shift at the same rate and phase.
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

# ---------------------------------------------------------------- uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Test pins
# ============================================================================
# Shift mode: every scan mux selects the chain and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Interfaces
# ============================================================================
source [file join [file dirname [info script]] frogfish_ports.sdc]

# ---------------------------------------------------------------- scan and test ports, core_clk
# The tester's pads, the chip's scan routing and its own skew take 40% of the
# shift period outside the block in each direction. axi_clk edges coincide
# with core_clk edges here, so chains of either domain are timed against
# core_clk alone.
frogfish_port_budget $core_outside 4000 \
  [get_ports {scan_in* scan_en test_mode}] \
  [get_ports scan_out*]
