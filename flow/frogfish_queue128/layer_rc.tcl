# ============================================================================
# layer_rc.tcl : 128-entry derivative, per-layer wire values for estimates
# ============================================================================
# Units are kohm/um and fF/um. Every value is the 1.0 GHz grade's
# (flow/frogfish_1ghz/layer_rc.tcl) except M2's capacitance. On the
# derivative's first layout that routed clean, M2 read +9.5% against
# sign-off's extraction, a fit of 0.1589 fF/um against the grade's 0.174,
# and M2 takes that fit (runs/queue128.rst).

# ---------------------------------------------------------------- routing layers
set layer_rc_table {
  M1  0.0704   0.150
  M2  0.0309   0.159
  M3  0.0324   0.138
  M4  0.0183   0.174
  M5  0.0191   0.163
  M6  0.0119   0.177
  M7  0.0129   0.153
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
