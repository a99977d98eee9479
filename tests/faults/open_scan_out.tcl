# ============================================================================
# open_scan_out.tcl : stitched database with chain 3 cut from its port
# ============================================================================

# Deliberate test input: scripts/scan_balance.tcl must fail on it.
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Chain 3's port buffer left without its output
set buffer [$block findInst scan_out_buffer_3]
if {$buffer eq "NULL"} {
    error "no scan_out_buffer_3 in $::env(SCAN_ODB)"
}
[$buffer findITerm X] disconnect
puts "Disconnected scan_out_buffer_3/X"

write_db $::env(BROKEN_ODB)
