# ============================================================================
# clock.tcl : spare base, the 1.0 GHz grade's tree with a shorter queue advance
# ============================================================================
source [file join [file dirname [info script]] .. frogfish_1ghz clock.tcl]

# ---------------------------------------------------------------- macro clocks
# On the spare base's tree the queue row's leaves hang two levels below the
# root, so an advance of two put all 16 queue macro clock buffers on the
# root net. Setup repair then moved two of them, which shifted whole
# branches by up to 22 ps at FF, and every hold class grew. One level keeps
# them off the root net.
set macro_clock_advance {fakeregfile_64x64 1}
