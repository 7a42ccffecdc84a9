# ============================================================================
# layer_rc.tcl : fixed layer table for the bad correlation case
# ============================================================================
# The case keeps its own table, so that refitting the flow's table does not
# move the figures that the case expects.

set layer_rc_table {
  M1  0.0704   0.150
  M2  0.0462   0.185
  M3  0.0363   0.154
  M4  0.0203   0.189
  M5  0.0193   0.172
  M6  0.0119   0.176
  M7  0.0125   0.147
  M8  0.0084   0.150
  M9  0.0089   0.150
}

set via_rc_table {
  V1 0.0172  V2 0.0172  V3 0.0172  V4 0.0118
  V5 0.0118  V6 0.0082  V7 0.0082  V8 0.0063
}
