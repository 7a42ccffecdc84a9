# ============================================================================
# eco.tcl : 128-entry derivative, repairs on the routed database
# ============================================================================

# ---------------------------------------------------------------- repairs
# Placement holds the port buffers, so the routed layout needs no port
# repair. Empty passes the route through unchanged.
set eco_repairs     {}
set eco_hold_margin 9
