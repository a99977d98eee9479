# ============================================================================
# acr.toml : sign-off configuration of the combining receiver
# ============================================================================

include  = "signoff/acr.limits.toml"
design   = "design.json"
patience = 4

# clk_core and clk_smp come from one PLL with rising edges aligned, and the
# SDC times every path between them both ways.
related_clocks = [["clk_core", "clk_smp"]]

# The routed database before the ECO is the flow variant base, and after it
# eco (signoff run ... -D variant=eco).
[vars]
variant = "base"

[files]
synth = "build/flow/results/sky130hd/acr/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/acr/$variant/6_final.odb"
gds   = "build/flow/results/sky130hd/acr/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/acr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acr_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The flow builds the layout from copies of the SRAM LEFs that carry an
# antenna gate area on every input, so those copies are the macros' LEFs.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["*u_sram*addr0*", "*u_sram*wmask0*", "*u_sram*addr1*"]
reason = "the SRAM views limit these inputs to 0.04 ns, which no cell of the kit can drive, so they are held to the SDC's 1.5 ns, and the flow holds them to 0.5 ns"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# The main bench holds its limit of twelve runs, so the directed cases of the
# bus, the resets and the settings form benches of their own on the same top.
[[extra_bench]]
top      = "acr_hazard_tb"
files    = ["tb/acr_hazard_tb.sv"]
plusargs = ["+case=load_stall", "+case=hreset_commit", "+case=beat_reset", "+case=bus_release", "+case=shadow_clear"]

[[extra_bench]]
top      = "acr_settings_tb"
files    = ["tb/acr_settings_tb.sv"]
plusargs = ["+case=requant_boundary", "+case=trim_commit"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "the eight chains are stitched by location after global placement, and func holds both test pins low"

[[allow]]
what   = "latch"
names  = ["lockup_*"]
reason = "sky130_fd_sc_hd__dlxtn_1 lockup latches where a scan chain passes from one clock tree to the next"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "a transfer is taken on hsel, hready and htrans[1], so SEQ and NONSEQ are served alike"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# hclk toggles
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.commit_req", "u_regs.readback_req", "u_regs.commit_ack", "u_regs.readback_ack"]
stages = 4
reason = "commit and readback request and acknowledge toggles, each through a four-stage acr_sync"

# Beat slip levels between hclk and clk_smp
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.slip_req", "u_ingress.slip_ack"]
stages = 2
reason = "beat slip request and acknowledge levels, each through a two-stage acr_sync"

# Held data
[[crossing]]
scheme   = "qualified"
from     = ["u_regs.sh_*", "u_lane*.u_shadow.sh_*", "u_solver.sh_weight*", "u_regs.commit_apply",
            "u_regs.commit_initial", "u_regs.commit_clear", "u_regs.data_word"]
gated_by = ["u_regs.u_commit_req_sync.*", "u_regs.u_readback_req_sync.*"]
reason   = "shadow registers in acr_regs, the lanes and the solver, commit flags and the readback address, held stable by the bus side until the core acknowledges; hresetn clears the shadows and flags six hclk edges after it falls, after the last core edge that can still take them"

[[crossing]]
scheme   = "qualified"
from     = ["u_regs.readback_data", "u_regs.commit_refused"]
gated_by = ["u_regs.u_readback_ack_sync.*", "u_regs.u_commit_ack_sync.*"]
reason   = "readback word and the refusal of a delay-load commit, each held stable by the core until the bus side has seen its acknowledge toggle"

# Raw resets in func
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_smp_n", "hresetn"]
to     = ["u_reset_core.*", "u_reset_smp.*", "u_regs.u_core_reset_hclk.*", "u_regs.u_smp_reset_hclk.*",
          "u_regs.u_bus_reset_core.*", "u_regs.u_bus_reset_hclk.*"]
modes  = ["func"]
reason = "each reset pin reaches only acr_reset_sync stages, for its own domain and as the reset indication of the other side, which that side samples with a plain flop"

# hresetn in its own domain
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_regs.*"]
modes  = ["func"]
reason = "the AHB system releases hresetn synchronously to hclk, so the hclk registers take it directly; the shadows take it six edges later from u_regs"

# Raw resets in shift
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_smp_n", "hresetn"]
modes  = ["shift"]
reason = "test_mode takes each domain's reset straight from its pin, and the pins are held inactive through a shift"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# With no mutant on, the check's netlist of this module fails the workload
# and acquire runs. Its Verilog writer renders the slice write of trim_now as
# a part-select with a negative base, which Verilator evaluates wrongly.
[[mutants.keep]]
module = "acr_delay_model"
reason = "tool: the check's netlist of this module renders a slice write as a part-select with a negative base, which Verilator misreads, so the unmutated bench fails (runs/mutants-tool.rst); scripts/mutants.py mutates the module instead"

# ----------------------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# Feed points at both ends of every met5 strap, where the chip grid continues
# beyond the block. The table below is generated from the routed database by
# make signoff-sources, and make signoff stops while it no longer matches.
[power.sources]
VDD = [
  ["met5", 1.600, 59.840], ["met5", 4282.840, 59.840],
  ["met5", 1.600, 114.240], ["met5", 4282.840, 114.240],
  ["met5", 1.600, 168.640], ["met5", 4282.840, 168.640],
  ["met5", 1.600, 223.040], ["met5", 4282.840, 223.040],
  ["met5", 1.600, 277.440], ["met5", 4282.840, 277.440],
  ["met5", 1.600, 331.840], ["met5", 4282.840, 331.840],
  ["met5", 1.600, 386.240], ["met5", 4282.840, 386.240],
  ["met5", 1.600, 440.640], ["met5", 4282.840, 440.640],
  ["met5", 1.600, 495.040], ["met5", 4282.840, 495.040],
  ["met5", 1.600, 549.440], ["met5", 4282.840, 549.440],
  ["met5", 1.600, 603.840], ["met5", 4282.840, 603.840],
  ["met5", 1.600, 658.240], ["met5", 4282.840, 658.240],
  ["met5", 1.600, 712.640], ["met5", 4282.840, 712.640],
  ["met5", 1.600, 767.040], ["met5", 4282.840, 767.040],
  ["met5", 1.600, 821.440], ["met5", 4282.840, 821.440],
  ["met5", 1.600, 875.840], ["met5", 4282.840, 875.840],
  ["met5", 1.600, 930.240], ["met5", 4282.840, 930.240],
  ["met5", 1.600, 984.640], ["met5", 4282.840, 984.640],
  ["met5", 1.600, 1039.040], ["met5", 4282.840, 1039.040],
  ["met5", 1.600, 1093.440], ["met5", 4282.840, 1093.440],
  ["met5", 1.600, 1147.840], ["met5", 4282.840, 1147.840],
  ["met5", 1.600, 1202.240], ["met5", 4282.840, 1202.240],
  ["met5", 1.600, 1256.640], ["met5", 4282.840, 1256.640],
  ["met5", 1.600, 1311.040], ["met5", 4282.840, 1311.040],
  ["met5", 1.600, 1365.440], ["met5", 4282.840, 1365.440],
  ["met5", 1.600, 1419.840], ["met5", 4282.840, 1419.840],
  ["met5", 1.600, 1474.240], ["met5", 4282.840, 1474.240],
  ["met5", 1.600, 1528.640], ["met5", 4282.840, 1528.640],
  ["met5", 1.600, 1583.040], ["met5", 4282.840, 1583.040],
  ["met5", 1.600, 1637.440], ["met5", 4282.840, 1637.440],
  ["met5", 1.600, 1691.840], ["met5", 4282.840, 1691.840],
  ["met5", 1.600, 1746.240], ["met5", 4282.840, 1746.240],
  ["met5", 1.600, 1800.640], ["met5", 4282.840, 1800.640],
  ["met5", 1.600, 1855.040], ["met5", 4282.840, 1855.040],
  ["met5", 1.600, 1909.440], ["met5", 4282.840, 1909.440],
  ["met5", 1.600, 1963.840], ["met5", 4282.840, 1963.840],
  ["met5", 1.600, 2018.240], ["met5", 4282.840, 2018.240],
  ["met5", 1.600, 2072.640], ["met5", 4282.840, 2072.640],
  ["met5", 1.600, 2127.040], ["met5", 4282.840, 2127.040],
  ["met5", 1.600, 2181.440], ["met5", 4282.840, 2181.440],
]
VSS = [
  ["met5", 1.600, 32.640], ["met5", 4282.840, 32.640],
  ["met5", 1.600, 87.040], ["met5", 4282.840, 87.040],
  ["met5", 1.600, 141.440], ["met5", 4282.840, 141.440],
  ["met5", 1.600, 195.840], ["met5", 4282.840, 195.840],
  ["met5", 1.600, 250.240], ["met5", 4282.840, 250.240],
  ["met5", 1.600, 304.640], ["met5", 4282.840, 304.640],
  ["met5", 1.600, 359.040], ["met5", 4282.840, 359.040],
  ["met5", 1.600, 413.440], ["met5", 4282.840, 413.440],
  ["met5", 1.600, 467.840], ["met5", 4282.840, 467.840],
  ["met5", 1.600, 522.240], ["met5", 4282.840, 522.240],
  ["met5", 1.600, 576.640], ["met5", 4282.840, 576.640],
  ["met5", 1.600, 631.040], ["met5", 4282.840, 631.040],
  ["met5", 1.600, 685.440], ["met5", 4282.840, 685.440],
  ["met5", 1.600, 739.840], ["met5", 4282.840, 739.840],
  ["met5", 1.600, 794.240], ["met5", 4282.840, 794.240],
  ["met5", 1.600, 848.640], ["met5", 4282.840, 848.640],
  ["met5", 1.600, 903.040], ["met5", 4282.840, 903.040],
  ["met5", 1.600, 957.440], ["met5", 4282.840, 957.440],
  ["met5", 1.600, 1011.840], ["met5", 4282.840, 1011.840],
  ["met5", 1.600, 1066.240], ["met5", 4282.840, 1066.240],
  ["met5", 1.600, 1120.640], ["met5", 4282.840, 1120.640],
  ["met5", 1.600, 1175.040], ["met5", 4282.840, 1175.040],
  ["met5", 1.600, 1229.440], ["met5", 4282.840, 1229.440],
  ["met5", 1.600, 1283.840], ["met5", 4282.840, 1283.840],
  ["met5", 1.600, 1338.240], ["met5", 4282.840, 1338.240],
  ["met5", 1.600, 1392.640], ["met5", 4282.840, 1392.640],
  ["met5", 1.600, 1447.040], ["met5", 4282.840, 1447.040],
  ["met5", 1.600, 1501.440], ["met5", 4282.840, 1501.440],
  ["met5", 1.600, 1555.840], ["met5", 4282.840, 1555.840],
  ["met5", 1.600, 1610.240], ["met5", 4282.840, 1610.240],
  ["met5", 1.600, 1664.640], ["met5", 4282.840, 1664.640],
  ["met5", 1.600, 1719.040], ["met5", 4282.840, 1719.040],
  ["met5", 1.600, 1773.440], ["met5", 4282.840, 1773.440],
  ["met5", 1.600, 1827.840], ["met5", 4282.840, 1827.840],
  ["met5", 1.600, 1882.240], ["met5", 4282.840, 1882.240],
  ["met5", 1.600, 1936.640], ["met5", 4282.840, 1936.640],
  ["met5", 1.600, 1991.040], ["met5", 4282.840, 1991.040],
  ["met5", 1.600, 2045.440], ["met5", 4282.840, 2045.440],
  ["met5", 1.600, 2099.840], ["met5", 4282.840, 2099.840],
  ["met5", 1.600, 2154.240], ["met5", 4282.840, 2154.240],
]
