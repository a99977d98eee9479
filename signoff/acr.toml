# ============================================================================
# acr.toml : sign-off configuration of the combining receiver
# ============================================================================

include = "signoff/acr.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/acr/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/acr/base/6_final.odb"
gds   = "build/flow/results/sky130hd/acr/base/6_final.gds"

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

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# With no mutant on, the check's instrumented copy of this module fails the
# workload and acquire runs, while Yosys's own netlist of it passes every run.
[[mutants.keep]]
module = "acr_delay_model"
reason = "the check's instrumented netlist of this module fails the testbench with no mutant on (runs/mutants-tool.rst); scripts/mutants.py mutates it instead"
