# ============================================================================
# post_cts.tcl : tap balance, constraints and repair on the tree
# ============================================================================

# Taps are released now that the tree is built, so that later legalization
# can move them like any other cell.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [regexp {_tap_} [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

source $::env(FLOW_DIR)/clock_leaves.tcl
source $::env(FLOW_DIR)/balance_taps.tcl

# Port budgets count from the mean clock arrival at the registers, which is
# final only once the taps are balanced, so the constraints are read again
# here and not before.
set ::clock_tree_built 1
source $::env(SDC_FILE_FLOW)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

source $::env(FLOW_DIR)/cell_padding.tcl
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/supplies.tcl

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
