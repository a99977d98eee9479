# ============================================================================
# scan_replace.tcl : scan flops in place of plain flops
# ============================================================================

# Scan flops go in before placement so that placed timing includes them.
# Chains are stitched by location after global placement.
scan_replace
