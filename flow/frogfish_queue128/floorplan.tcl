# ============================================================================
# floorplan.tcl : 128-entry derivative, release 1.0's arrangement
# ============================================================================
# The release's script finds the macros of each role by the settings'
# masters, so the taller queue row takes its place 14 um above the south
# edge and is checked against the BTB columns before placement.
source [file join [file dirname [info script]] .. frogfish floorplan.tcl]
