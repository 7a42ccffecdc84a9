# ============================================================================
# clock.tcl : the spare base takes the 1.0 GHz grade's file unchanged
# ============================================================================
source [file join [file dirname [info script]] .. frogfish_1ghz clock.tcl]
