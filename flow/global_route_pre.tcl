# ============================================================================
# global_route_pre.tcl : routing resources ahead of global routing
# ============================================================================

source $::env(FLOW_DIR)/cell_padding.tcl

# Lower layers keep room for pin access and the met1 rails, so detailed
# routing finds what global routing promised. The placer never sees these
# values, because they are set only here.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10
