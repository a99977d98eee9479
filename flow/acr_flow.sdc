# ============================================================================
# acr_flow.sdc : implementation constraints with free test pins
# ============================================================================

# Scan enable and test mode stay free through implementation, so that shift
# paths get hold repair too. Sign-off holds them in each mode.
set ::acr_test_pins_free 1
source $::env(CONSTRAINTS_DIR)/acr_func.sdc
