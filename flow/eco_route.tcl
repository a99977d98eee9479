# ============================================================================
# eco_route.tcl : detailed routing of the ECO stage's changed nets
# ============================================================================

# The repaired database comes in by ECO_GRT, with the changed nets globally
# routed and every other net as detailed routing left it. The finished
# database goes out by ECO_OUT.
#
# Open: on the database of run route-10 the detailed router stops here on a
# flop pin with no access point (DRT-1231, runs eco-4 to eco-6), although the
# repair neither moved nor changed the flop and its pin keeps its access
# points in the database; with -no_pin_access it stops on an assertion in its
# guide processing (run eco-7). runs/closure-3.rst, section 2.
set eco_db $::env(ECO_GRT)
source $::env(FLOW_DIR)/eco_load.tcl

# Nets that the repair changed have lost their wires. With none, the
# detailed router is not started, since it still works through every tile.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr unrouted
    }
}
puts "eco: $unrouted nets without wires"

if {$unrouted > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

    # Rerouted long nets can break the antenna rule again.
    for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
        repair_antennas -iterations 5 -ratio_margin 30
        detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
    }
}
filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUT)
