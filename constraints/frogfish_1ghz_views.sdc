# ============================================================================
# frogfish_1ghz_views.sdc : clocks for the timing views of the 1.0 GHz grade
# ============================================================================
# As constraints/frogfish_views.sdc: the block's own delays only, and no
# set_driving_cell, since the model writer would count the clock port's
# driver into every arc.

# ============================================================================
# Clocks
# ============================================================================
source [file join [file dirname [info script]] frogfish_1ghz_clocks.sdc]

# ============================================================================
# Test pins
# ============================================================================
# Functional mode, as in frogfish_1ghz_func.sdc. The stage frees scan_en again,
# as every layout stage does, so that the scan inputs and the scan enable get
# their checks in the views.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
