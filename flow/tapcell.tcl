# ============================================================================
# tapcell.tcl : rows cut at the macro halos, then well taps
# ============================================================================

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
