# ============================================================================
# late_sram_clock.tcl : built tree with one SRAM clock pin delayed
# ============================================================================

# Deliberate test input: scripts/clock_report.tcl must fail on it.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $::env(CLOCK_ODB)

# Four delay cells ahead of the first SRAM's port 0 clock pin
set sram [lindex [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] 0]
set pin [get_pins [get_full_name $sram]/clk0]
lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
for {set stage 0} {$stage < 4} {incr stage} {
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -net $net -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name late_sram_clock_$stage -net_name late_sram_clock_$stage
}
puts "Delayed [get_full_name $pin] by four clkdlybuf4s50_1"

write_db $::env(BROKEN_ODB)
