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

# While the logic band overflows, the router drops the trunk's wide rule ten
# nets at a time and runs its extra iterations again for every ten, which
# took over 40 minutes in the first pass. The rule is taken off here instead.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
