# ============================================================================
# layer_rc.tcl : per-layer wire resistance and capacitance for estimates
# ============================================================================
# Units are kohm/um and fF/um. The signal-layer capacitance (M2 to M7) is
# the least-squares fit of this block's routed nets to sign-off's SS
# extraction, from iteration 3 of run place_2 (make layer-rc-proposal on
# its 6_final.def and parasitics/SS.spef, runs/place_2.rst), the first
# layout with M5 straps at 2.7 um. The fit explained 97.6% of the spread of
# net capacitance. Resistance and the other layers keep the kit's published
# correlation, rounded.

# ---------------------------------------------------------------- routing layers
set layer_rc_table {
  M1  0.0704   0.150
  M2  0.0462   0.234
  M3  0.0363   0.155
  M4  0.0203   0.176
  M5  0.0193   0.171
  M6  0.0119   0.170
  M7  0.0125   0.165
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
