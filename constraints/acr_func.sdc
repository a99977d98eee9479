# ============================================================================
# acr_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# clk_core and clk_smp come from one PLL with rising edges aligned, so every
# path between them is timed as it stands, both ways.
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_smp  -period 26.666 [get_ports clk_smp]
create_clock -name hclk     -period 20.000 [get_ports hclk]

set_clock_uncertainty -setup 0.40 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.80 [get_clocks clk_smp]
set_clock_uncertainty -hold  0.05 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The implementation flow sets ::acr_test_pins_free and leaves both pins free,
# so that placement, the tree and hold repair also see the shift paths.
if {![info exists ::acr_test_pins_free] || !$::acr_test_pins_free} {
    # Functional mode: scan multiplexers on their data inputs
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: resets through their synchronizers
    set_case_analysis 0 [get_ports test_mode]
}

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

# Sample bus and combined stream, south edge
set outside [at_mean_arrival clk_smp]
set sample_inputs    [get_ports {s_axis_smp_tdata[*] s_axis_smp_tvalid}]
set combined_outputs [get_ports {m_axis_cmb_tdata[*] m_axis_cmb_tvalid}]
set_input_delay  {*}$outside -max 12.0 $sample_inputs
set_input_delay  {*}$outside -min  1.0 $sample_inputs
set_output_delay {*}$outside -max 12.0 $combined_outputs
set_output_delay {*}$outside -min -1.0 $combined_outputs

# AHB-Lite, west edge
set outside [at_mean_arrival hclk]
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay  {*}$outside -max 10.0 $ahb_inputs
set_input_delay  {*}$outside -min  0.5 $ahb_inputs
set_output_delay {*}$outside -max 10.0 $ahb_outputs
set_output_delay {*}$outside -min  0.5 $ahb_outputs

# Test pins, west edge
set outside [at_mean_arrival clk_core]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -max 10.0 $test_inputs
set_input_delay  {*}$outside -min  0.5 $test_inputs
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min  0.5 [get_ports {scan_out[*]}]

# Resets, west edge. The core and sample resets are asynchronous, so their
# delays count from the clock's edge itself rather than from the registers'
# mean arrival. Each pin clears reset synchronizers only, in its own domain
# and in hclk, and hclk samples the synchronizer's output with a plain flop
# that is the first stage of a synchronizer.
foreach {port clock period} {rst_core_n clk_core 13.333 rst_smp_n clk_smp 26.666} {
    set_input_delay -clock $clock -max 10.0 [get_ports $port]
    set_input_delay -clock $clock -min  0.5 [get_ports $port]

    # Asserted asynchronously and released through the domain's reset
    # synchronizer, so bounded to one period of the domain after the latest
    # arrival at the pin
    set_max_delay [expr {10.0 + $period}] -ignore_clock_latency -from [get_ports $port]
    # No hold check on an asynchronous reset
    set_false_path -hold -from [get_ports $port]
}

# The AHB system releases hresetn synchronously to hclk, and the hclk
# registers take it directly, so it is timed like the other AHB inputs.
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 10.0 [get_ports hresetn]
set_input_delay {*}$outside -min  0.5 [get_ports hresetn]
# Into the core it only clears the reset indication's synchronizer, whose
# output the core samples with a plain flop, so that path is bounded to one
# core period after the latest arrival at the pin
set_max_delay 23.333 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
# No hold check on the asynchronous clear of that synchronizer
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# hclk crossings
# ----------------------------------------------------------------------------

# Settings enter the core from shadow registers behind a commit toggle, and
# readback returns behind a request and acknowledge toggle pair, each toggle
# through a four-stage synchronizer. The data is held stable while its toggle is
# in flight, so it must only settle within one period of the receiving clock.

# Shadow registers and commit toggle into the core. hresetn clears the
# shadows six hclk edges after it falls, at least 30 ns after the last core
# edge that can still take them, so the data is held across every take.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# No hold check on data held stable across the crossing
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# Readback data, refusal and acknowledge back to the AHB side
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
# No hold check on data held stable across the crossing
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# Beat slip request and acknowledge levels, each through a two-stage
# synchronizer, bounded to one period of the receiving clock
set_max_delay 26.666 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_smp]
# No hold check on a synchronized level
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_smp]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks hclk]
# No hold check on a synchronized level
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks hclk]

# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------

# A lockup latch passes a scan chain from one tree to the next and drives only
# the scan-data input of the next chain's first register, which scan_en held
# at 0 deselects in this mode. The latch and that register are clocked by two
# different clocks, which would time the path at an arbitrary alignment of
# their periods (hclk to clk_smp at 2,610 ns, run grt-rep-2). The latches
# exist from scan stitching on, so the bound is set only where they are.
set lockups [get_cells -quiet lockup_*]
if {[llength $lockups] > 0} {
    # Bounded to half the 50 ns scan period from the latch's opening edge,
    # the time the shift constraints give the same path
    set_max_delay 25.0 -ignore_clock_latency -from $lockups
    # No hold check on a path that only shift uses; the shift constraints
    # check its hold with the scan clock
    set_false_path -hold -from $lockups
}
