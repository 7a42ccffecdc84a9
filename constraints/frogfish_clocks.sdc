# ============================================================================
# frogfish_clocks.sdc : clocks of the 900 MHz grade
# ============================================================================
# The grade's periods are set here once. Its functional constraints and its
# timing views source this file; scan shift has its own clocks in
# constraints/frogfish_shift.sdc.

set core_period 1111
# axi_clk comes from the core_clk source at half the rate
set axi_period  [expr {2 * $core_period}]

# ---------------------------------------------------------------- core_clk, 900 MHz
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]

# ---------------------------------------------------------------- axi_clk, 450 MHz
# Its rising edge falls on every second core_clk edge. Paths between the two
# are timed as synchronous transfers, so there is no clock group or false
# path between them.
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2.0}]] [get_ports axi_clk]

# ---------------------------------------------------------------- uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
