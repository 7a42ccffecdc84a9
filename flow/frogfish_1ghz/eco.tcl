# ============================================================================
# eco.tcl : Frogfish-FTQ 1.0 GHz grade, repairs on the routed database
# ============================================================================

# ---------------------------------------------------------------- repairs
# Repairs that the routed layout gets before the final stage, from the
# list {hold slew}. Empty passes the route through unchanged.
set eco_repairs     {}
set eco_hold_margin 9
