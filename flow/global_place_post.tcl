# ============================================================================
# global_place_post.tcl : regions released and scan chains stitched
# ============================================================================

source $::env(FLOW_DIR)/release_regions.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
