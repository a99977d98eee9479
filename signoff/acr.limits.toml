# ============================================================================
# acr.limits.toml : specification limits of the array combining receiver
# ============================================================================

kind = "block"
kit  = "sky130hd"

# Planned size at four lanes, corrected from the estimate of about 37,000
# cells to the first full-size synthesis with fast adders (about 124,000).
# The size check allows 1.5 times this, which covers the mapping settings
# measured on that synthesis (96,000 to 177,000 logic cells).
cells = 124000

[limits]
ir_drop_pct = 3

# ----------------------------------------------------------------------------
# Clocks: setup uncertainty 3% of each period, hold uncertainty 50 ps
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name           = ["clk_smp"]
modes          = ["func"]
period_ns      = 26.666
uncertainty_ns = [0.05, 0.80]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name           = ["clk_scan"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.50]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# South edge, sample bus on clk_smp
[[timing.port]]
name     = ["s_axis_smp_*"]
modes    = ["func"]
input_ns = [1.0, 12.0]

# South edge, combined stream on clk_smp, 1.0 ns hold at the fabric
[[timing.port]]
name      = ["m_axis_cmb_*"]
modes     = ["func"]
output_ns = [-1.0, 12.0]

# West edge, AHB-Lite and every other port
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.5, 10.0]
output_ns = [0.5, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# Scan shift, test pins through the chip's test multiplexers
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.5, 10.0]
output_ns = [0.5, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Layout and power
# ----------------------------------------------------------------------------

# Signals on met1 to met4; met5 carries only the chip grid.
[routing]
top_layer = "met4"

# Each SRAM is taken as 6 mW for IR analysis.
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# ----------------------------------------------------------------------------
# Throughput: one combined sample every four core cycles
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_output"
max    = 4.0

# ----------------------------------------------------------------------------
# Outline: 46% utilization at 2:1, fixed at RTL freeze
# ----------------------------------------------------------------------------

# Die of the frozen core of 4,264.2 x 2,162.4 um with its margins
[[goal]]
figure = "die_area_um2"
max    = 9430000
