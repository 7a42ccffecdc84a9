# ============================================================================
# eco.tcl : 128-entry derivative, repairs on the routed database
# ============================================================================

# ---------------------------------------------------------------- repairs
# Placement holds the port buffers, so the routed layout needs no port
# repair. The queue macros' pins leave the router little room, and a route
# can stop with a few violations there, whose nets are routed again.
set eco_repairs     {drc}
set eco_hold_margin 9
