# ---------------------------------------------------------------------------
# pre_global_route.tcl : layer capacities and tie padding before routing
# ---------------------------------------------------------------------------
# Set here rather than in the floorplan, because the placer reads these too
# and would spread the cells for them.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

source $::env(FLOW_DIR)/tie_padding.tcl
