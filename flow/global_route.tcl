# ============================================================================
# global_route.tcl : global routing stage of the block
# ============================================================================

# The stock stage ends with an incremental route for power recovery that
# stops on any overflow (GRT-0116), even where global routing itself was
# allowed to leave some. This stage routes, repairs antennas and writes the
# database and guides, and leaves a small overflow to detailed routing when
# GRT_ALLOW_CONGESTION is set.

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access

# The sixth pass's tree left 74 overflow at the west end after 30 iterations,
# and detailed routing from there stalled. It needs about 40 iterations to
# reach none, so the bound is well above that.
set ::global_route_congestion_report $::env(REPORTS_DIR)/congestion.rpt
set arguments [list -congestion_iterations 100 -congestion_report_iter_step 10 -verbose \
                   -congestion_report_file $::global_route_congestion_report]
if {$::env(GRT_ALLOW_CONGESTION)} {
    lappend arguments -allow_congestion
}

# Resistance awareness keeps long nets, the clock trunks and taps among them,
# on met3 and met4. Without it parts of the trunks and taps went to met1 and
# met2 and around congested tiles, and the clocks arrived up to 0.46 ns later
# than with those nets routed on their own.
lappend arguments -resistance_aware
global_route {*}$arguments

# ----------------------------------------------------------------------------
# Timing with global routing parasitics
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair with global routing parasitics
# ----------------------------------------------------------------------------

# Slew, capacitance, setup and hold are repaired here, so that detailed
# routing starts near closure. On the tree of cts-24 the repair took 260 s at
# 4 threads and brought setup from -1.01 to -0.44 ns and hold from +0.01 to
# +0.06 ns at ss (trial grt-rep-2). The kit's list of cells not to use keeps
# the probe cells, whose output lies on met5 alone, out of the repair
# (GRT-0029 in trial grt-rep-1).
if {$::env(GRT_REPAIR)} {
    set_dont_use $::env(DONT_USE_CELLS)
    global_route -start_incremental
    repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_pin_swap
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    source $::env(FLOW_DIR)/cell_padding.tcl
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -format full_clock_expanded

# Latest arrival of each clock at its sinks. The late latency carries the
# constraints' 5% late derate, while the clock report's insertion is the
# midpoint of early and late, so both are printed and only the midpoint
# compares with the clock report.
source $::env(FLOW_DIR)/clock_latency.tcl
foreach clock {clk_core clk_smp hclk} {
    set times {}
    set midpoints {}
    foreach pin [clock_sinks $clock] {
        set time [latency $pin $clock slow max]
        if {$time ne ""} {
            lappend times $time
            lappend midpoints [arrival $pin $clock slow]
        }
    }
    if {[llength $times] == 0} {
        error "no sink of $clock is timed"
    }
    puts [format "clock %-8s %6d sinks  earliest %.3f  latest %.3f ns at ss, midpoint latest %.3f ns" $clock \
              [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
              [tcl::mathfunc::max {*}$midpoints]]
}

# ----------------------------------------------------------------------------
# Antennas and results
# ----------------------------------------------------------------------------

source $::env(POST_GLOBAL_ROUTE_TCL)
write_guides $::env(RESULTS_DIR)/route.guide
write_global_route_segments $::env(RESULTS_DIR)/5_1_grt.segments
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
