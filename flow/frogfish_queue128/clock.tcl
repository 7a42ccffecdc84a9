# ============================================================================
# clock.tcl : 128-entry derivative, the spare base's tree settings
# ============================================================================
source [file join [file dirname [info script]] .. frogfish_1ghz clock.tcl]

# ---------------------------------------------------------------- macro clocks
# The queue macros' clock pins hang one level below the root, as on the
# spare base, whose queue row stands in the same place.
set macro_clock_advance {fakeregfile_128x64 1}
