# ============================================================================
# global_route_pre.tcl : routing resources ahead of global routing
# ============================================================================

source $::env(FLOW_DIR)/cell_padding.tcl

# Lower layers keep room for pin access and the met1 rails, so detailed
# routing finds what global routing promised. The placer never sees these
# values, because they are set only here. met3 and met4 hold no pins, and
# at 0.15 and 0.10 they left 75 of overflow around the combiner and the
# carrier loop after 30 iterations, against 7 at 0.05.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

# Clock nets on the thick layers. The tree is built with met3's resistance,
# a fifth of met1's, and clock wires on met1 and met2 arrive later than the
# tree's estimate.
if {[info exists ::env(CLOCK_ROUTING_LAYERS)] && $::env(CLOCK_ROUTING_LAYERS) ne ""} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
}
