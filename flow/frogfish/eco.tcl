# ============================================================================
# eco.tcl : Frogfish-FTQ repairs on the routed database
# ============================================================================

# ---------------------------------------------------------------- repairs
# Repairs that the routed layout gets before the final stage, from the
# list {ports hold slew}. Empty passes the route through unchanged.
set eco_repairs     {}
set eco_hold_margin 9
