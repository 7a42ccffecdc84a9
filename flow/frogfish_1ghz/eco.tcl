# ============================================================================
# eco.tcl : Frogfish-FTQ 1.0 GHz grade, repairs on the routed database
# ============================================================================

# ---------------------------------------------------------------- repairs
# Repairs that the routed layout gets before the final stage, from the
# list {ports hold slew}. Empty passes the route through unchanged.
#
# Setup repair after placement rebuilt the logic behind fetch_ready with its
# port buffer in it, so the port met logic directly. The stage puts a port
# buffer back on every switching port that lacks one.
set eco_repairs     {ports}
set eco_hold_margin 9
