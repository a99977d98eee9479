# ============================================================================
# global_route_post.tcl : antenna repair on the global routes
# ============================================================================

# Diodes go in now with a margin on the ratio, because every later antenna
# round costs another detailed routing pass.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
