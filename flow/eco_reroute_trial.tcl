# ============================================================================
# eco_reroute_trial.tcl : route clock nets again as the ECO stage does
# ============================================================================

# Trial of the ECO stage's incremental global routing on a routed database
# (ECO_ODB). The nets named in TRIAL_NETS lose their wires and are routed
# again globally, as the stage routes a net whose pins changed, with the
# stage's settings of flow/eco_grt.tcl (TRIAL_SETTINGS=flow) or with none,
# as the stage ran up to run eco-15 (TRIAL_SETTINGS=none). The database goes
# out by ECO_GRT, for flow/eco_route.tcl to route in detail. For each net the
# step prints the length of its new guides on each layer.
set eco_db $::env(ECO_ODB)
source $::env(FLOW_DIR)/eco_load.tcl

set block [ord::get_db_block]
switch -- $::env(TRIAL_SETTINGS) {
    flow    { source $::env(FLOW_DIR)/eco_grt.tcl }
    none    { set ::eco_grt_args {} }
    default { error "TRIAL_SETTINGS is $::env(TRIAL_SETTINGS), flow or none expected" }
}

set nets {}
foreach name $::env(TRIAL_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "trial: no net $name"
    }
    if {[$net getWire] eq "NULL"} {
        error "trial: net $name has no wires to route again"
    }
    lappend nets $net
}

global_route -start_incremental
foreach net $nets {
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental {*}$::eco_grt_args

foreach net $nets {
    set lengths [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set long [expr {max([$box dx], [$box dy])}]
        dict incr lengths [[$guide getLayer] getName] $long
    }
    if {[dict size $lengths] == 0} {
        error "trial: net [$net getName] has no guides after global routing"
    }
    set text {}
    dict for {layer long} $lengths {
        lappend text [format "%s %.0f" $layer [ord::dbu_to_microns $long]]
    }
    puts "trial: [$net getName] guides (um): [join [lsort $text] {, }]"
}
write_db $::env(ECO_GRT)
