# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a placed database
# ============================================================================

set failures 0
set unjudged {}

proc pass {message} {
    puts "PASS $message"
}

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Flow settings, from the lines 'export NAME = value' of the flow's config.mk
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*[?:]?=\s*(\S.*?)\s*$} $line -> name value] && ![string match {*$(*} $value]} {
        dict set settings $name $value
    }
}
close $config

# Database to judge, by default the flow's placed one
set odb build/flow/results/sky130hd/acr/base/3_place.odb
if {[info exists ::env(FLOORPLAN_ODB)]} {
    set odb $::env(FLOORPLAN_ODB)
}
read_db $odb
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_left core_bottom core_right core_top
set halo [dict get $settings MACRO_HALO]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set width  [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
set ratio  [expr {$width / $height}]
if {$ratio >= 1.8 && $ratio <= 2.2} {
    pass [format "outline: core %.1f x %.1f um, aspect %.2f, long side south" $width $height $ratio]
} else {
    fail [format "outline: core %.1f x %.1f um has aspect %.2f, not about 2:1 with the long side south" $width $height $ratio]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
set report [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
# FINAL_UTILIZATION=1 holds the routed design to the target
if {[info exists ::env(FINAL_UTILIZATION)] && $::env(FINAL_UTILIZATION)} {
    if {abs($utilization - 46.0) <= 1.0} {
        pass "$report, target 46% within one point"
    } else {
        fail "$report, target 46% within one point"
    }
} else {
    puts "NOTE $report; the 46% target is judged on the routed design"
}

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

proc lane_of {name} {
    if {![regexp {u_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        return -1
    }
    return $lane
}

set even {}
set north {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    if {[string match sky130_sram_2kbyte_* $master] && [string match *u_sram_even* $name]} {
        lappend even $inst
    } elseif {[string match sky130_sram_2kbyte_* $master] && [string match *u_sram_odd* $name]} {
        lappend north $inst
    } elseif {[string match sky130_sram_1kbyte_* $master] && [string match *u_accumulator* $name]} {
        lappend north $inst
    } else {
        fail "macro $name ($master) belongs to no row"
    }
}

proc by_x {a b} {
    return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}
set even  [lsort -command by_x $even]
set north [lsort -command by_x $north]
set lanes [llength $even]

# SRAM top edges about 0.8 um above a multiple of 6.9 um
proc check_top_edge {inst} {
    set top [um [[$inst getBBox] yMax]]
    set error [expr {fmod($top - 0.8 + 1000 * 6.9, 6.9)}]
    if {$error > 0.3 && 6.9 - $error > 0.3} {
        fail [format "macro %s: top edge %.2f is %.2f um off the 6.9 um grid" [$inst getName] $top $error]
    }
}

set before $failures
set expected 0
foreach inst $even {
    set name [$inst getName]
    if {[$inst getOrient] ne "MX"} {
        fail "south row: $name is [$inst getOrient], not MX"
    }
    if {[um [[$inst getBBox] yMin]] != $core_bottom} {
        fail "south row: $name is not flush with the core's bottom edge"
    }
    if {[lane_of $name] != $expected} {
        fail "south row: lane [lane_of $name] stands where lane $expected belongs"
    }
    check_top_edge $inst
    incr expected
}

set edges [list $core_left]
foreach inst $even {
    lappend edges [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
}
lappend edges $core_right
set channels {}
foreach {left right} $edges {
    lappend channels [expr {$right - $left}]
}
set narrowest [tcl::mathfunc::min {*}$channels]
set widest    [tcl::mathfunc::max {*}$channels]
if {[llength $channels] != $lanes + 1 || $narrowest < 150.0 || $widest - $narrowest > 1.0} {
    fail "south row: channels [lmap c $channels {format %.1f $c}] um are not equal or narrower than 150 um"
} elseif {$failures == $before} {
    pass [format "south row: %d lanes, MX, flush, %d channels of %.1f um" $lanes [llength $channels] $narrowest]
}

set before $failures
set order {}
set half [expr {$lanes / 2}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $half} {
        lappend order accumulator
    }
    lappend order "odd $lane"
}
set found {}
foreach inst $north {
    set name [$inst getName]
    lappend found [expr {[string match *u_accumulator* $name] ? "accumulator" : "odd [lane_of $name]"}]
    if {[$inst getOrient] ne "R0"} {
        fail "north row: $name is [$inst getOrient], not R0"
    }
    if {[um [[$inst getBBox] yMax]] != $core_top} {
        fail "north row: $name is not flush with the core's top edge"
    }
    check_top_edge $inst
}
if {$found ne $order} {
    fail "north row: order west to east is {$found}, not {$order}"
}

set edges [list $core_left]
foreach inst $north {
    lappend edges [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]
}
lappend edges $core_right
set gaps {}
foreach {left right} $edges {
    lappend gaps [expr {$right - $left}]
}
if {[tcl::mathfunc::min {*}$gaps] < 60.0} {
    fail "north row: gaps [lmap g $gaps {format %.1f $g}] um, some under 60 um"
} elseif {$failures == $before} {
    pass [format "north row: {%s}, R0, flush, gaps of at least %.1f um" $found [tcl::mathfunc::min {*}$gaps]]
}

# ----------------------------------------------------------------------------
# Keep-outs and regions
# ----------------------------------------------------------------------------

set legal [expr {![info exists ::env(CHECK_LEGAL)] || $::env(CHECK_LEGAL)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro [concat $even $north] {
        set keepout [$macro getBBox]
        set reach [ord::microns_to_dbu $halo]
        if {[$box xMin] < [$keepout xMax] + $reach && [$keepout xMin] - $reach < [$box xMax]
            && [$box yMin] < [$keepout yMax] + $reach && [$keepout yMin] - $reach < [$box yMax]} {
            incr intruders
            if {$intruders <= 5 && $legal} {
                fail "keep-out: [$inst getName] lies within $halo um of [$macro getName]"
            }
        }
    }
}
# Global placement does not honour the halos, and the legalizer clears them,
# so intrusions are judged only on a legalized database.
if {$intruders == 0} {
    pass "keep-out: no cell within the $halo um halo of any SRAM"
} elseif {!$legal} {
    puts "NOTE keep-out: $intruders cells within the halos before legalization, not judged"
} elseif {$intruders > 5} {
    fail "keep-out: $intruders cells within the halos in all"
}

# The channels between the SRAMs are left to port buffers and tie cells. The
# band's edges are off the row grid, so a cell in the row that straddles an
# edge stands at the channel's mouth and is not counted.
set mouth 10.0
set band_bottom [expr {$core_bottom + [um [[[lindex $even 0] getMaster] getHeight]]}]
set band_top    [expr {$core_top - [um [[[lindex $north 0] getMaster] getHeight]]}]

proc in_gap {x macros core_left core_right} {
    set left $core_left
    foreach macro $macros {
        if {$x >= $left && $x <= [um [[$macro getBBox] xMin]]} {
            return 1
        }
        set left [um [[$macro getBBox] xMax]]
    }
    return [expr {$x >= $left && $x <= $core_right}]
}

set crowding 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]
        || [regexp {__(buf|clkbuf|clkdlybuf|conb|tap|fill|decap|dlygate|dlymetal)} $master]} {
        continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {($y < $band_bottom - $mouth && [in_gap $x $even $core_left $core_right])
        || ($y > $band_top + $mouth && [in_gap $x $north $core_left $core_right])} {
        incr crowding
        if {$crowding <= 5} {
            fail "keep-out: logic cell [$inst getName] ($master) stands in a channel between SRAMs"
        }
    }
}
if {$crowding == 0} {
    pass "keep-out: the channels between the SRAMs hold no logic cells"
} elseif {$crowding > 5} {
    fail "keep-out: $crowding logic cells in the channels in all"
}

# Lane regions steer global placement and are released after it, so each
# lane is judged by where its cells stand: over its own even SRAM.
set members [dict create]
set inside  [dict create]
foreach inst [$block getInsts] {
    set lane [lane_of [$inst getName]]
    if {$lane < 0 || [[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
        continue
    }
    dict incr members $lane
    set box [$inst getBBox]
    set column [[lindex $even $lane] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x >= [$column xMin] && $x <= [$column xMax] && $y >= $band_bottom && $y <= $band_top} {
        dict incr inside $lane
    }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {![dict exists $members $lane]} {
        fail "lanes: lane $lane has no placed cells"
        continue
    }
    set count [dict get $members $lane]
    set share [expr {100.0 * ([dict exists $inside $lane] ? [dict get $inside $lane] : 0) / $count}]
    if {$share >= 95.0} {
        pass [format "lanes: %.1f%% of lane %d's %d cells stand over its even SRAM" $share $lane $count]
    } else {
        fail [format "lanes: only %.1f%% of lane %d's %d cells stand over its even SRAM" $share $lane $count]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc bus {name msb lsb} {
    set bits {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Fabric order of the south edge, west to east
set south_order {}
for {set slot 0} {$slot < 8} {incr slot} {
    set low [expr {16 * $slot}]
    lappend south_order {*}[bus s_axis_smp_tdata [expr {$low + 7}] $low]
    lappend south_order {*}[bus s_axis_smp_tdata [expr {$low + 15}] [expr {$low + 8}]]
}
lappend south_order s_axis_smp_tvalid {*}[bus m_axis_cmb_tdata 15 0] {*}[bus m_axis_cmb_tdata 31 16] m_axis_cmb_tvalid

set south {}
set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set pin [lindex [$bterm getBPins] 0]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {$layer ni {met1 met2 met3 met4}} {
        fail "pin $name is on $layer, above the signal layers"
    }
    if {[$box yMin] == [$die yMin]} {
        lappend south [list [um [$box xMin]] $name]
    } elseif {[$box xMin] == [$die xMin]} {
        lappend west [list [um [$box yMin]] $name]
    } else {
        fail "pin $name is on neither the south nor the west edge"
    }
}

set south_names [lmap entry [lsort -real -index 0 $south] {lindex $entry 1}]
if {$south_names eq $south_order} {
    pass "pins: [llength $south_names] on the south edge in the fabric's order"
} else {
    set index 0
    while {[lindex $south_names $index] eq [lindex $south_order $index]} {
        incr index
    }
    fail "pins: south edge order differs at position $index ([lindex $south_names $index] where [lindex $south_order $index] belongs)"
}

# Each lane's two slots at the mouth of the channel west of its even SRAM
set positions {}
foreach entry $south {
    dict set positions [lindex $entry 1] [lindex $entry 0]
}
for {set lane 0} {$lane <= $lanes} {incr lane} {
    set left  [expr {$lane == 0 ? $core_left : [um [[[lindex $even [expr {$lane - 1}]] getBBox] xMax]]}]
    set right [expr {$lane == $lanes ? $core_right : [um [[[lindex $even $lane] getBBox] xMin]]}]
    set first [expr {32 * $lane}]
    set last  [expr {$lane == $lanes ? [llength $south_order] - 1 : $first + 31}]
    foreach name [lrange $south_order $first $last] {
        if {[dict exists $positions $name] && ([dict get $positions $name] < $left || [dict get $positions $name] > $right)} {
            fail "pins: $name lies outside channel $lane"
        }
    }
}

set outside_band 0
foreach entry $west {
    lassign $entry y name
    if {$y < $band_bottom || $y > $band_top} {
        incr outside_band
        fail "pins: $name lies on the west edge beyond the logic band"
    }
}
set middle [expr {($band_bottom + $band_top) / 2}]
set clocks {}
foreach entry $west {
    if {[lindex $entry 1] in {clk_core clk_smp hclk}} {
        lappend clocks [expr {abs([lindex $entry 0] - $middle)}]
    }
}
if {[llength $clocks] == 3 && [tcl::mathfunc::max {*}$clocks] <= 50.0 && $outside_band == 0} {
    pass [format "pins: %d on the west edge within the logic band, clocks within %.1f um of its middle" \
              [llength $west] [tcl::mathfunc::max {*}$clocks]]
} else {
    fail "pins: clock pins not all within 50 um of the logic band's middle"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {[dict get $settings MIN_ROUTING_LAYER] eq "met1" && [dict get $settings MAX_ROUTING_LAYER] eq "met4"} {
    pass "routing: the flow routes signals on met1 to met4"
} else {
    fail "routing: the flow routes signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
}
set high 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getName] in {met5}} {
            incr high
            break
        }
    }
}
if {$high > 0} {
    fail "routing: $high signal nets use met5"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain runs from scan_in[i] through scan data inputs (SCD) and lockup
# latches to scan_out[i]. Port and repair buffers on the way are passed.
proc next_stage {net} {
    set stages {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match *dlx* $master])} {
            lappend stages $inst
        } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
            lappend stages {*}[next_stage [[$inst findITerm X] getNet]]
        }
    }
    return $stages
}

set lengths {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    while {$net ne "NULL"} {
        set stages [next_stage $net]
        if {[llength $stages] != 1} {
            break
        }
        set inst [lindex $stages 0]
        if {![string match *dlx* [[$inst getMaster] getName]]} {
            incr length
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {$length > 0} {
        dict set lengths $chain $length
    }
}
if {[dict size $lengths] == 0} {
    lappend unjudged "scan chains (not stitched in this database)"
    puts "NOTE scan chains: not stitched in this database, not judged"
} else {
    set values [dict values $lengths]
    set shortest [tcl::mathfunc::min {*}$values]
    set longest  [tcl::mathfunc::max {*}$values]
    if {[dict size $lengths] == 8 && $longest <= 1.1 * $shortest} {
        pass "scan: 8 chains of $shortest to $longest flops"
    } else {
        fail "scan: [dict size $lengths] chains of $shortest to $longest flops, not 8 within 10%"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
    puts "CHECK FLOORPLAN FAIL: $failures findings"
    exit 1
}
if {[llength $unjudged] > 0} {
    puts "CHECK FLOORPLAN PASS, not judged: [join $unjudged {, }]"
} else {
    puts "CHECK FLOORPLAN PASS"
}
