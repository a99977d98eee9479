# ============================================================================
# broken_floorplan.tcl : placed database with a flipped SRAM and a moved pin
# ============================================================================

# Deliberate test input: scripts/check_floorplan.tcl must fail on it.
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]

# Lane 0's odd SRAM mirrored, its port 0 now facing the core's top edge
foreach inst [$block getInsts] {
    if {[string match *u_lane*0*u_sram_odd* [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        puts "Flipped [$inst getName]"
    }
}

# Slot 0's I[7] moved east of I[0]
set box [[$block findBTerm {s_axis_smp_tdata[0]}] getBBox]
set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] + 1.84}]
place_pin -pin_name {s_axis_smp_tdata[7]} -layer met2 -location [list $x 0] -pin_size {0.28 2.0} -force_to_die_boundary

write_db $::env(BROKEN_ODB)
