# ============================================================================
# layer_rc.tcl : 128-entry derivative, the 1.0 GHz grade's table
# ============================================================================
source [file join [file dirname [info script]] .. frogfish_1ghz layer_rc.tcl]
