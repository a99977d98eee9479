# ============================================================================
# no_srams.tcl : routed database with its SRAMs removed
# ============================================================================

# Deliberate test input: scripts/utilization.tcl must fail on it, since the
# nine macros are about 28 points of the utilization.
read_db $::env(UTILIZATION_ODB)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        puts "Removed [$inst getName]"
        odb::dbInst_destroy $inst
    }
}
write_db $::env(BROKEN_ODB)
