# ============================================================================
# hold_cells.tcl : cells added for hold, by cause
# ============================================================================

set area_limit   8.0
set hold_pattern {(?:^|/)hold\d+$}
set causes       {crossing sram scan port}
set misses       0

proc miss {message} {
    global misses
    incr misses
    puts "MISS $message"
}

# Anything that can't be read stops the report, since a partial count would
# read as a pass.
proc fail {message} {
    puts "MISS $message"
    puts "HOLD CELLS FAIL: cannot count"
    exit 1
}

# ----------------------------------------------------------------------------
# Database, views and constraints
# ----------------------------------------------------------------------------

set odb build/flow/results/sky130hd/acr/base/4_cts.odb
if {[info exists ::env(HOLD_ODB)]} {
    set odb $::env(HOLD_ODB)
}
set views build/flow/views
if {[info exists ::env(VIEWS)]} {
    set views $::env(VIEWS)
}

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {
    slow sky130_fd_sc_hd__ss_100C_1v60.lib
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set sram_views [glob -nocomplain $views/sky130_sram_*_TT_1p8V_25C.lib]
if {[llength $sram_views] == 0} {
    fail "no SRAM view in $views"
}

define_corners {*}[dict keys $corners]
dict for {corner file} $corners {
    foreach lib [concat [list $kit/$file] $sram_views] {
        if {![file readable $lib] || [catch {read_liberty -corner $corner $lib} message]} {
            fail "corner $corner: cannot read $lib"
        }
    }
}
if {![file readable $odb] || [catch {read_db $odb} message]} {
    fail "cannot read database $odb"
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
        fail "no timing view of [$master getName]"
    }
}

# The flow's constraints, with the test pins free as the repair saw them
set ::env(CONSTRAINTS_DIR) constraints
set ::clock_tree_built 1
read_sdc flow/acr_flow.sdc

if {[info exists ::env(HOLD_SPEF)]} {
    foreach corner [dict keys $corners] {
        if {![dict exists $::env(HOLD_SPEF) $corner]} {
            fail "HOLD_SPEF names no file for corner $corner"
        }
        set spef [dict get $::env(HOLD_SPEF) $corner]
        if {![file readable $spef] || [catch {read_spef -corner $corner $spef} message]} {
            fail "corner $corner: cannot read $spef"
        }
    }
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Hold cells and standard-cell area
# ----------------------------------------------------------------------------

# The hold repair names each buffer it adds holdN, inside the module of the
# net it splits. Fill and decap cells of a routed database are left out of the
# standard-cell area.
set block [ord::get_db_block]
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

# The cause of the tightest hold path to an endpoint: a scan input (SCD, or
# the D pin of a lockup latch), an SRAM pin, a port at either end, or a
# register pair on clk_smp and clk_core. Any other path has none.
proc cause_of {path} {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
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
    set clocks [lsort [list [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]]
    if {$clocks eq {clk_core clk_smp}} {
        return crossing
    }
    return ""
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
    set inst [$block findInst $name]
    set paths {}
    foreach pin [served_pins $inst] {
        set found [find_timing_paths -to $pin -path_delay min -group_path_count 1]
        if {[llength $found] == 0} {
            set found [find_timing_paths -through $pin -path_delay min -group_path_count 1]
        }
        lappend paths {*}$found
    }
    set tightest ""
    foreach path $paths {
        if {$tightest eq "" || [get_property $path slack] < [get_property $tightest slack]} {
            set tightest $path
        }
    }
    set cause [expr {$tightest eq "" ? "" : [cause_of $tightest]}]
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
        puts [format "UNCLASSIFIED %s: %s (%s) to %s (%s)" $name \
                  [get_full_name [get_property $tightest startpoint]] [get_name [get_property $tightest startpoint_clock]] \
                  [get_full_name [get_property $tightest endpoint]] [get_name [get_property $tightest endpoint_clock]]]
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
