# ============================================================================
# floorplan.tcl : the spare base takes release 1.0's file unchanged
# ============================================================================
source [file join [file dirname [info script]] .. frogfish floorplan.tcl]
