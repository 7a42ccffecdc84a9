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

source [file join [file dirname [info script]] frogfish_clocks.sdc]

# ============================================================================
# Test pins
# ============================================================================
# Functional mode, as in frogfish_func.sdc. The stage frees scan_en again, as
# every layout stage does, so that the scan inputs and the scan enable get
# their checks in the views.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
