# ============================================================================
# frogfish_views.sdc : clocks for the block's timing views
# ============================================================================
# The timing views carry the block's own delays only. Port delays, loads and
# derates belong to the top, and the model writer sets them aside anyway.
# No set_driving_cell stands here, because the model writer counts the clock
# port's driver into every arc it writes (about 25 ps), and the top would then
# read hold from the block that much better than flat timing does.

# ============================================================================
# Clocks
# ============================================================================

# ---------------------------------------------------------------- core_clk, 900 MHz
create_clock -name core_clk -period 1111 -waveform {0 555.5} [get_ports core_clk]

# ---------------------------------------------------------------- axi_clk, 450 MHz
# Synchronous to core_clk, as in the functional constraints
create_clock -name axi_clk -period 2222 -waveform {0 1111} [get_ports axi_clk]

# ---------------------------------------------------------------- uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Test pins
# ============================================================================
# Functional mode, as in frogfish_func.sdc. The stage frees scan_en again, as
# every layout stage does, so that the scan inputs and the scan enable get
# their checks in the views.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
