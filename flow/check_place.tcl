# ============================================================================
# check_place.tcl : constraints, macros and supplies of the placed block
# ============================================================================

set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

# Run by 'make run' of the flow, so the flow's variables are at hand. One
# mode is read a session, from CHECK_SDC.
set odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object query in the SDC must find something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {[llength $found] == 0} {
            fail "SDC: COMMAND $args matches nothing"
        }
        return $found
    }]
}

puts "Reading $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    fail "SDC: $::env(CHECK_SDC) does not read: $message"
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename checked_$command $command
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Every category: unconstrained endpoints, unclocked registers, ports
# without delays, multiple clocks, loops and generated clocks. The scan data
# and enable pins of the scan flops stay open until the chains are stitched
# after placement, so those are counted and reported but do not fail.
set open_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {SCD SCE} && [$iterm getNet] eq "NULL"} {
            dict set open_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
        }
    }
}
set open_scan 0
foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set others {}
    foreach name [lrange $finding 1 end] {
        if {[dict exists $open_pins [string map {\\ {}} $name]]} {
            incr open_scan
        } else {
            lappend others $name
        }
    }
    if {[llength $finding] == 1 || [llength $others] > 0} {
        fail "check_setup: [lindex $finding 0]"
        foreach name [lrange $others 0 19] {
            puts "  $name"
        }
    }
}
if {$open_scan > 0} {
    puts "NOTE $open_scan scan data and enable pins are open until the chains are stitched"
}

if {!$::env(CHECK_LAYOUT)} {
    if {[llength $failures] > 0} {
        puts "CHECK PLACE FAIL: [llength $failures] findings"
        exit 1
    }
    puts "CHECK PLACE PASS"
    exit 0
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# After global placement alone the cells are not yet legal, so placement
# legality and the rails are judged only on a legalized database.
set legal [expr {![info exists ::env(CHECK_LEGAL)] || $::env(CHECK_LEGAL)}]
if {$legal && [catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    fail "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    set grid_check [expr {$legal ? "check_power_grid -net $net" : "check_power_grid -net $net -floorplanning"}]
    if {[catch {{*}$grid_check} message]} {
        fail "power grid $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures] > 0} {
    puts "CHECK PLACE FAIL: [llength $failures] findings"
    exit 1
}
puts "CHECK PLACE PASS"
