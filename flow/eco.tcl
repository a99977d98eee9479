# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

# The routed database comes in by ECO_ODB. The repaired and globally routed
# database goes out by ECO_GRT, and flow/eco_route.tcl routes it in detail in
# a process of its own: a detailed router started in this process skipped
# pin access and stopped on a resized flop's pin with no access point
# (DRT-1231, run eco-4).
set eco_db $::env(ECO_ODB)
source $::env(FLOW_DIR)/eco_load.tcl

# Parasitics of the routed wires from flow/eco_extract.tcl, which extracts in
# a process of its own so that this database keeps its wires as routing wrote
# them
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
}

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

# Cells that were placed before the ECO and keep their size stay where they
# are, so only new and resized cells move in legalization. They are locked
# only around legalization, because the resizer leaves locked cells alone.
set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [net_signature $net]
}
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] [[$inst getMaster] getName]
    }
}

# Slew and capacitance first, since global routing's wires were longer than
# placement estimated and no repair ran at global routing.
repair_design
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

set locked {}
dict for {name master} $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [expr {[dict size $placed] - [llength $locked]}] cells resized or removed"
source $::env(FLOW_DIR)/cell_padding.tcl
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again.
set changed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
        lappend changed $net
    }
}
# The incremental global routing opens only now. Opened before the repair,
# it rerouted every net that the repair's trial moves had touched, also
# those it undid, and removed their wires: 621 nets had none on route-14,
# 143 of them changed, and detailed routing did not converge among the
# rest (run eco-10). Opened here, it routes the changed nets alone (192,
# trial eco-11). Disconnecting and connecting a pin again marks a net for it.
#
# A net that the repair created is unknown to the incremental global
# routing, which ignores its pins and leaves it without guides: 18 such nets
# had no wires after route-16's ECO stage. Each is made again under the same
# name inside the incremental routing, which then routes it (trial
# exp-guides, 18 nets to none).
source $::env(FLOW_DIR)/eco_grt.tcl
global_route -start_incremental
set touched 0
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set name [$net getName]
    if {![dict exists $before $name] && [$net getBTermCount] == 0} {
        set fresh [odb::dbNet_create $block "${name}_eco"]
        $fresh setSigType [$net getSigType]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $fresh
        }
        odb::dbNet_destroy $net
        $fresh rename $name
    } elseif {[$net getITermCount] > 0} {
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental {*}$::eco_grt_args
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr unrouted
    }
}
puts "eco: $unrouted nets without wires after global routing"
write_db $::env(ECO_GRT)
