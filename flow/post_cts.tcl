# ============================================================================
# post_cts.tcl : tap balance, constraints and repair on the tree
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
source $::env(SDC_FILE_FLOW)

source $::env(FLOW_DIR)/balance_taps.tcl

estimate_parasitics -placement
repair_timing_helper -setup
repair_timing_helper -hold

source $::env(FLOW_DIR)/cell_padding.tcl
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/supplies.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
