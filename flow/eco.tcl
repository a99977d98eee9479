# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

# The routed database comes in by ECO_ODB and the repaired one goes out by
# ECO_OUT.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_ODB)

# The stage reads the views itself, so it keeps the kit's list of cells not
# to use. Without it the repair took sky130_fd_sc_hd__probe_p_8, whose output
# lies on met5 alone, and global routing stopped on that pin (GRT-0029).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE_FLOW)
set_propagated_clock [all_clocks]

# Parasitics of the routed wires, with the kit's extraction rules for maximum
# RC at the slow corner and minimum RC at the fast one
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $::env(RESULTS_DIR)/eco_$corner.spef
}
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

global_route -start_incremental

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

# Wires with a segment that is neither horizontal nor vertical, which the
# detailed router refuses (DRT-1010)
proc non_orthogonal_nets {block} {
    set found {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        set last {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set last {}
            } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                if {$opcode == $odb::dbWireDecoder_POINT} {
                    set point [lrange [$decoder getPoint] 0 1]
                } else {
                    set point [lrange [$decoder getPoint_ext] 0 1]
                }
                if {$last ne "" && [lindex $last 0] != [lindex $point 0] && [lindex $last 1] != [lindex $point 1]} {
                    lappend found $net
                    break
                }
                set last $point
            }
        }
    }
    return $found
}

# Nets whose pins changed or moved lose their wires and are routed again.
set skewed [non_orthogonal_nets $block]
puts "eco: [llength $skewed] nets with non-orthogonal wires after legalization"
foreach net [lrange $skewed 0 19] {
    set name [$net getName]
    puts "eco: non-orthogonal [$net getName] known [dict exists $before $name] same [expr {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]}]"
}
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
foreach net [non_orthogonal_nets $block] {
    odb::dbWire_destroy [$net getWire]
    incr touched
}
puts "eco: $touched nets to route again, with the non-orthogonal ones"
global_route -end_incremental
puts "eco: [llength [non_orthogonal_nets $block]] nets with non-orthogonal wires after global routing"
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 0

# Rerouted long nets can break the antenna rule again.
for {set round 0} {$round < 2 && [check_antennas] > 0} {incr round} {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 0
}
filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUT)
