# ============================================================================
# eco_route.tcl : detailed routing of the ECO stage's changed nets
# ============================================================================

# The repaired database comes in by ECO_GRT, with the changed nets globally
# routed and every other net as detailed routing left it. The finished
# database goes out by ECO_OUT.
#
# On the databases of runs route-10 and route-13 the detailed router stopped
# here on a flop pin with no access point (DRT-1231, runs eco-4 to eco-8),
# although the repair neither moved nor changed the flop, its net kept its
# wires and its pin kept its access points in the database; with
# -no_pin_access it stopped on an assertion in its guide processing (run
# eco-7). runs/closure-3.rst, section 2, and runs/closure-4.rst, section 8.
# The stage therefore retries: the make target lists each pin that the router
# named in ECO_RELEASE, and this step removes the wires of those pins' nets
# and routes them again, globally and then in detail.
set eco_db $::env(ECO_GRT)
source $::env(FLOW_DIR)/eco_load.tcl

set block [ord::get_db_block]

# Instance names as the router prints them, without escapes
proc plain_name {name} {
    return [string map {\\ ""} $name]
}

set release {}
if {[info exists ::env(ECO_RELEASE)] && [file exists $::env(ECO_RELEASE)]} {
    set file [open $::env(ECO_RELEASE)]
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] ne ""} {
            lappend release [plain_name [string trim $line]]
        }
    }
    close $file
}
if {[llength $release] > 0} {
    set wanted [dict create]
    foreach pin $release {
        set slash [string last / $pin]
        dict set wanted [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]
    }
    set nets {}
    foreach inst [$block getInsts] {
        set name [plain_name [$inst getName]]
        if {![dict exists $wanted $name]} {
            continue
        }
        set iterm [$inst findITerm [dict get $wanted $name]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: pin $name/[dict get $wanted $name] not found or not connected"
        }
        lappend nets [$iterm getNet]
        dict unset wanted $name
    }
    if {[dict size $wanted] > 0} {
        error "eco: pins not found: [dict keys $wanted]"
    }
    # Disconnecting and connecting a pin again marks its net for the
    # incremental global routing, which gives the net new guides.
    source $::env(FLOW_DIR)/eco_grt.tcl
    global_route -start_incremental
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
        puts "eco: net [$net getName] released for routing again"
    }
    global_route -end_incremental {*}$::eco_grt_args
}

# Nets that the repair changed have lost their wires. With none, the
# detailed router is not started, since it still works through every tile.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr unrouted
    }
}
puts "eco: $unrouted nets without wires"

if {$unrouted > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
}

# Antennas are counted and not repaired here. On route-14 the routed
# database had 45 nets over the rule after detailed routing's two rounds,
# and the rerouted one 48; a repair round here stopped the stage on
# GRT-0232, since its incremental global routing found the congestion too
# high (trial eco-11). The sign-off run reports each net.
puts "eco: [check_antennas] nets over the antenna rule"

filler_placement $::env(FILL_CELLS)
global_connect

# No slack is reported here: this process has no global routing data to
# estimate from (EST-0005, trial eco-12), and the finishing step after the
# stage extracts the routed database and reports its timing.
write_db $::env(ECO_OUT)
