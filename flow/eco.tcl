# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

# The routed database and the sign-off run's parasitics come in by ECO_ODB
# and ECO_SPEF_DIR, the repaired database goes out by ECO_OUT.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE_FLOW)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Pins and places of every net, to find the nets that the repair touches
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return [lsort $pins]
}

# Cells that were placed before the ECO stay where they are, so only the new
# and resized cells move in legalization.
set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [net_signature $net]
}
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(FLOW_DIR)/cell_padding.tcl
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUT)
