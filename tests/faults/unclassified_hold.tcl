# ============================================================================
# unclassified_hold.tcl : hold cell on a path within one clock domain
# ============================================================================

# Deliberate test input: scripts/hold_cells.tcl must fail on it, since a
# hold cell between two clk_core registers, neither of them a synchronizer,
# has none of the expected causes.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view [glob $::env(VIEWS)/sky130_sram_*_TT_1p8V_25C.lib] {
    read_liberty $view
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc constraints/acr_func.sdc

# The D pin of a clk_core register fed from another clk_core register
set target ""
foreach path [find_timing_paths -from [get_clocks clk_core] -to [get_clocks clk_core] -path_delay min -group_path_count 200] {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set launch [get_cells -quiet -of_objects $start]
    if {$launch eq "" || [regexp {^acr_(reset_)?sync\$} [[[sta::sta_to_db_inst $launch] getModule] getName]]} {
        continue
    }
    if {[get_property $end lib_pin_name] eq "D"
        && ![string match sky130_sram_* [get_property [get_cells -of_objects $end] ref_name]]} {
        set target $end
        break
    }
}
if {$target eq ""} {
    error "no clk_core register pair found"
}

lassign [[sta::sta_to_db_pin $target] getAvgXY] found x y
insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $target \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold900001
puts "Hold cell hold900001 ahead of [get_full_name $target]"

write_db $::env(BROKEN_ODB)
