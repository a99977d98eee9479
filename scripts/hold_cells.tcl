# ============================================================================
# hold_cells.tcl : cells added for hold, by cause
# ============================================================================

set area_limit   8.0
set hold_pattern {(?:^|/)hold\d+$}
set causes       {crossing sram scan port}

# ----------------------------------------------------------------------------
# Database, views and constraints
# ----------------------------------------------------------------------------

set report        "HOLD CELLS"
set odb_variable  HOLD_ODB
set spef_variable HOLD_SPEF
set corners {
    slow sky130_fd_sc_hd__ss_100C_1v60.lib
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}

# The flow's constraints, with the test pins free as the repair saw them
set ::env(CONSTRAINTS_DIR) constraints
set sdc                    flow/acr_flow.sdc
source scripts/load_design.tcl

# ----------------------------------------------------------------------------
# Hold cells and standard-cell area
# ----------------------------------------------------------------------------

# The hold repair names each buffer it adds holdN, inside the module of the
# net it splits. Fill and decap cells of a routed database are left out of the
# standard-cell area.
set cell_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_pattern [$inst getName]]} {
        lappend hold_cells [list [$inst getName] $area]
    }
}
if {$cell_area == 0.0} {
    fail "no standard cells in $odb"
}
puts [format "%d hold cells in %.0f um2 of standard cells" [llength $hold_cells] $cell_area]

# ----------------------------------------------------------------------------
# Cause of each hold cell
# ----------------------------------------------------------------------------

# Endpoints that a cell serves, found by following its output through the
# buffers and delay cells that the repair strings together. A pin of any other
# cell ends the walk.
proc served_pins {inst} {
    set found {}
    set pending [list [[$inst findITerm X] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            lappend found [get_ports [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$load getMaster] getName]]} {
                lappend pending [[$load findITerm X] getNet]
            } else {
                lappend found [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $found
}

# The cause of a hold path: a scan input (SCD, or the D pin of a lockup
# latch), an SRAM pin, a port at either end, a register pair on clk_smp and
# clk_core, or the output of a synchronizer (acr_sync, acr_reset_sync), which
# belongs to its crossing. Any other path has none.
proc cause_of {start end clocks} {
    if {[$end is_top_level_port] || [$start is_top_level_port]} {
        return port
    }
    set master [get_property [get_cells -of_objects $end] ref_name]
    set pin [get_property $end lib_pin_name]
    if {$pin eq "SCD" || ([string match *__dlxtn_* $master] && $pin eq "D")} {
        return scan
    }
    if {[string match sky130_sram_* $master]} {
        return sram
    }
    if {[lsort $clocks] eq {clk_core clk_smp}} {
        return crossing
    }
    set launch [get_cells -quiet -of_objects $start]
    if {$launch ne ""} {
        set module [[[sta::sta_to_db_inst $launch] getModule] getName]
        if {[regexp {^acr_(reset_)?sync\$} $module]} {
            return crossing
        }
    }
    return ""
}

# Hold paths that end at a pin, or else the tightest through it, as lists of
# slack, cause, startpoint, launch clock, endpoint and capture clock. Each
# find_timing_paths call frees the path ends of the call before, so they are
# read out here and no handle outlives the call that made it.
proc hold_paths {pin} {
    set ends [find_timing_paths -to $pin -path_delay min -group_path_count 1]
    if {[llength $ends] == 0} {
        set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1]
    }
    set paths {}
    foreach end $ends {
        set start_pin [get_property $end startpoint]
        set end_pin   [get_property $end endpoint]
        set launch    [get_name [get_property $end startpoint_clock]]
        set capture   [get_name [get_property $end endpoint_clock]]
        set cause     [cause_of $start_pin $end_pin [list $launch $capture]]
        lappend paths [list [get_property $end slack] $cause [get_full_name $start_pin] $launch [get_full_name $end_pin] $capture]
    }
    return $paths
}

# A cell is charged to the served endpoint with the least hold slack. Where
# the walk ends on logic rather than on an endpoint, the tightest path through
# that pin is taken.
suppress_message STA 1010
set charged [dict create]
foreach cause [concat $causes unclassified] {
    dict set charged $cause {0 0.0}
}
foreach entry $hold_cells {
    lassign $entry name area
    set tightest ""
    foreach pin [served_pins [$block findInst $name]] {
        foreach path [hold_paths $pin] {
            if {$tightest eq "" || [lindex $path 0] < [lindex $tightest 0]} {
                set tightest $path
            }
        }
    }
    lassign $tightest slack cause start launch end capture
    if {$cause eq ""} {
        set cause unclassified
    }
    lassign [dict get $charged $cause] count sum
    dict set charged $cause [list [incr count] [expr {$sum + $area}]]
    if {$cause ne "unclassified"} {
        continue
    }
    if {$tightest eq ""} {
        puts "UNCLASSIFIED $name: no constrained hold path runs through it"
    } else {
        puts "UNCLASSIFIED $name: $start ($launch) to $end ($capture)"
    }
}

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------

puts ""
puts [format "%-12s %6s %12s %8s" cause cells "area (um2)" share]
set total 0.0
dict for {cause entry} $charged {
    lassign $entry count area
    set total [expr {$total + $area}]
    puts [format "%-12s %6d %12.1f %7.2f%%" $cause $count $area [expr {100.0 * $area / $cell_area}]]
}
set share [expr {100.0 * $total / $cell_area}]
puts [format "%-12s %6d %12.1f %7.2f%%" total [llength $hold_cells] $total $share]

set unclassified [lindex [dict get $charged unclassified] 0]
if {$unclassified > 0} {
    miss "$unclassified hold cells could not be classified"
}
if {$share >= $area_limit} {
    miss [format "hold cells take %.2f%% of standard-cell area, limit under %.1f%%" $share $area_limit]
}
if {$misses > 0} {
    puts "HOLD CELLS FAIL: $misses misses"
    exit 1
}
puts "HOLD CELLS PASS"
