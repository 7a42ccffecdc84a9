# ============================================================================
# layer_rc.tcl : 1.0 GHz grade, per-layer wire values for estimates
# ============================================================================
# Units are kohm/um and fF/um. Every value is release 1.0's
# (flow/frogfish/layer_rc.tcl) except M7's capacitance. M7 carries 6% of
# the signal wire on 1,141 to 1,235 nets, and its fit to sign-off's extraction
# moved from layout to layout with how densely its wires ran: 0.1694 fF/um
# on release 1.0's layout, and 0.1505, 0.1469 and 0.1624 on the grade's
# three layouts with M7 at 0.171, 0.160 and 0.149 (runs/grade_1ghz.rst).
# M7 takes 0.153 fF/um, the fit over the routed nets of those three layouts
# together, within 6% of each.

# ---------------------------------------------------------------- routing layers
set layer_rc_table {
  M1  0.0704   0.150
  M2  0.0309   0.174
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
