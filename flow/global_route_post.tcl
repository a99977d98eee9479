# ============================================================================
# global_route_post.tcl : antenna repair on the global routes
# ============================================================================

# Diodes go in now with a margin on the ratio, because every later antenna
# round costs another detailed routing pass. Where global routing was allowed
# to leave overflow, the repair's own rerouting must be too, or it stops on
# the same tiles (GRT-0232).
set arguments [list -iterations 5 -ratio_margin 30]
if {$::env(GRT_ALLOW_CONGESTION)} {
    lappend arguments -allow_congestion
}
repair_antennas {*}$arguments
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
