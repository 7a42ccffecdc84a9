# ============================================================================
# layer_rc.tcl : per-layer wire resistance and capacitance for estimates
# ============================================================================
# Units are kohm/um and fF/um. The signal-layer columns (M2 to M7) are
# least-squares fits of this block's routed nets to sign-off's SS
# extraction, as printed by make layer-rc-proposal.
#
# Capacitance is the fit to the third trial layout of run place_4
# (runs/place_4.rst). The fit to place_3 had held every layer within 6%,
# but the trial carried 3,300 fewer hold buffers, whose short nets in
# crowded rows had raised M2, and its M6 kept fewer tracks back, so the
# table read 13% above the fit on M2 and 7% below it on M6.
#
# Resistance is the fit to the final layout of run place_3, with each via
# charged at the via table below (doc/layer_correlation.rst), and held
# within 1% on the trial. The kit's values had read 50% above the extraction
# on M2 and 11 to 12% above on M3 and M4.
#
# The vias and the other layers keep the kit's published values, rounded.
# The extraction charges exactly these values a cut. A fit with the vias
# free reads them 2 to 5% higher, which matches the wire ends that it takes
# up at each via.

# ---------------------------------------------------------------- routing layers
set layer_rc_table {
  M1  0.0704   0.150
  M2  0.0309   0.174
  M3  0.0324   0.138
  M4  0.0183   0.174
  M5  0.0191   0.163
  M6  0.0119   0.177
  M7  0.0129   0.171
  M8  0.0084   0.150
  M9  0.0089   0.150
}
foreach {layer resistance capacitance} $layer_rc_table {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# ---------------------------------------------------------------- vias, kohm a cut
set via_rc_table {
  V1 0.0172  V2 0.0172  V3 0.0172  V4 0.0118
  V5 0.0118  V6 0.0082  V7 0.0082  V8 0.0063
}
foreach {via resistance} $via_rc_table {
  set_layer_rc -via $via -resistance $resistance
}

# ---------------------------------------------------------------- estimates
# Signal nets before global route take the mean of the lower routing layers.
# The clock tree is routed on M5 and above, so its estimate follows M5.
set_wire_rc -signal -layers {M2 M3 M4 M5}
set_wire_rc -clock -layer M5
