# ============================================================================
# clock.tcl : Frogfish-FTQ 1.0 GHz grade, clock tree settings
# ============================================================================

# ---------------------------------------------------------------- tree
# Skew at the registers counts against the port budgets, so the tree is held
# to 25 ps and does not trade skew for slack.
set cts_max_skew        25
set cts_cluster_size    24
set cts_cluster_span    30

# ---------------------------------------------------------------- balance
# axi_clk is balanced to core_clk at the registers. A mean arrival that
# trails by more than this is made up with buffers at the root.
set clock_balance_pair  {core_clk axi_clk}
set clock_balance_limit 10
set clock_balance_cell  BUFx4_ASAP7_75t_R

# ---------------------------------------------------------------- macro clocks
# The queue macros need 50 ps of hold at every input, which clocked with
# their registers took two or three hold buffers a pin in the narrow pin
# channels of the queue row, where they crowded the write bus. They are
# clocked two tree levels ahead of the registers, as in release 1.0, and
# their inputs keep about 60 ps of setup at SS at 1000 ps. The table macros
# keep their registers' clock.
set macro_clock_advance {fakeregfile_64x64 2}

# ---------------------------------------------------------------- late branch
# Instances whose clock pins move behind one buffer of late_clock_cell on
# each leaf. Clocking the table macros and the registers that launch their
# sweep and write paths later was tried for P0 at 1000 ps and dropped,
# since P0 met its margins without it and the late registers needed more
# hold buffers than the macros saved (runs/grade_1ghz.rst).
set late_clock_insts {}
set late_clock_cell  BUFx4_ASAP7_75t_R
