# ============================================================================
# tech.tcl : SLVT cap and physical-only cells for the bad SLVT case
# ============================================================================
set tech_tap_cell          TAPCELL_ASAP7_75t_R
set tech_fill_cells        [list \
    FILLER_ASAP7_75t_R \
    FILLER_ASAP7_75t_SL \
    DECAPx1_ASAP7_75t_SL]
set tech_slvt_cap_pct      28
set tech_slvt_pattern      *_ASAP7_75t_SL
