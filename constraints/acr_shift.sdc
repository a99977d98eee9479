# ============================================================================
# acr_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The chip's test multiplexers drive one scan clock onto all three clock pins.
create_clock -name clk_scan -period 50.0 [get_ports {clk_core clk_smp hclk}]

set_clock_uncertainty -setup 1.50 [get_clocks clk_scan]
set_clock_uncertainty -hold  0.05 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: scan multiplexers on their scan inputs
set_case_analysis 1 [get_ports scan_en]
# Shift mode: every domain's reset straight from its pin
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Derates and electrical environment
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist only at the typical corner, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The kit's SRAM views limit every input to 0.04 ns, which no cell meets. The
# flow's copies of the views hold those inputs to 0.5 ns instead, and the
# design as a whole keeps the cell library's own limit of 1.5 ns, since an SDC
# limit can't name a macro pin.
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_scan]
set data_inputs [get_ports {s_axis_smp_tdata[*] s_axis_smp_tvalid hsel haddr[*] htrans[*] hwrite hsize[*]
                             hready hwdata[*] scan_en test_mode scan_in[*]}]
set reset_ports [get_ports {rst_core_n rst_smp_n hresetn}]

set_input_delay  {*}$outside -max 10.0 $data_inputs
set_input_delay  {*}$outside -min  0.5 $data_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min  0.5 [all_outputs]

# The resets are asynchronous, so their delays count from the clock's edge
# itself rather than from the registers' mean arrival.
set_input_delay -clock clk_scan -max 10.0 $reset_ports
set_input_delay -clock clk_scan -min  0.5 $reset_ports

# The resets are held inactive through a shift and reach every register's
# asynchronous pin directly in test mode, so they are bounded to one scan
# period after the latest arrival at the pin
set_max_delay 60.0 -ignore_clock_latency -from $reset_ports
# No hold check on an asynchronous reset
set_false_path -hold -from $reset_ports
