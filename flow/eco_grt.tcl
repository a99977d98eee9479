# ============================================================================
# eco_grt.tcl : settings of the ECO stage's incremental global routing
# ============================================================================

# A net that the ECO stage routes again is routed as flow/global_route.tcl
# routes every net of the block: with the layer adjustments of
# PRE_GLOBAL_ROUTE_TCL and with resistance awareness. Without resistance
# awareness the global router puts parts of long clock nets on met1 and met2
# and around congested tiles, where they arrive up to 0.46 ns later
# (flow/global_route.tcl). The stage's steps ran without both settings up to
# run eco-15, whose routing delayed the ring clock of lane 3's correlator by
# about 0.5 ns. On route-18 the 42 nets of that clock, from the tap gate to
# the leaves, got the same guides with and without the settings (trials
# reroute-1 and reroute-2, runs/repair-3.rst), so the settings are not shown
# to be what moved that clock.
source $::env(PRE_GLOBAL_ROUTE_TCL)
set ::eco_grt_args {-resistance_aware}
