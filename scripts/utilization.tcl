# ============================================================================
# utilization.tcl : routed utilization against the 46% target
# ============================================================================

set odb build/flow/results/sky130hd/acr/base/6_final.odb
if {[info exists ::env(UTILIZATION_ODB)]} {
    set odb $::env(UTILIZATION_ODB)
}
if {[catch {read_db $odb} message] || [ord::get_db_block] eq "NULL"} {
    puts "FAIL utilization: cannot read a design from $odb ($message)"
    exit 1
}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Fill and decap cells only take the space that placement left over, so
# counting them would put any routed core near 100%. Taps, diodes, scan flops,
# clock tree and repair buffers all count.
set cell_area  0.0
set macro_area 0.0
set fill_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master getType] eq "CORE_SPACER" || [string match *__decap_* [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } elseif {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0.0 || $cell_area <= 0.0} {
    puts "FAIL utilization: $odb holds no core area or no standard cells"
    exit 1
}

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------

set target      46.0
set tolerance   1.0
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set figures [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; fill and decap %.0f um2 left out)" \
    $utilization $cell_area $macro_area $core_area $fill_area]
if {abs($utilization - $target) <= $tolerance} {
    puts "PASS $figures, target 46% within one point"
} else {
    puts "FAIL $figures, target 46% within one point"
    exit 1
}
