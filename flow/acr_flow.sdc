# ============================================================================
# acr_flow.sdc : implementation constraints with free test pins
# ============================================================================

# Scan enable and test mode stay free through implementation, so that shift
# paths get hold repair too. Sign-off holds them in each mode.
set ::acr_test_pins_free 1
source $::env(CONSTRAINTS_DIR)/acr_func.sdc

# Scan enable and test mode are held by case analysis in func and have the
# 50 ns scan clock in shift, so the 13.3 ns core clock would only make the
# repair chase paths from these pins that no mode has. Their paths keep the
# shift mode's bound of 40 ns after the 10 ns at the pin, and the shift mode's
# own constraints time them at sign-off.
set_max_delay 40.0 -from [get_ports {scan_en test_mode}]

# The lockup latches keep the bound that the functional constraints give them.
