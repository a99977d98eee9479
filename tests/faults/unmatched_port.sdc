# ============================================================================
# unmatched_port.sdc : functional constraints naming a port that is missing
# ============================================================================

# Deliberate test input: flow/check_place.tcl must fail on it.
source $::env(CONSTRAINTS_DIR)/acr_func.sdc
set_input_delay -clock clk_core -max 10.0 [get_ports s_axis_smp_tlast]
