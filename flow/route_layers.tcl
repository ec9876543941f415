# ---------------------------------------------------------------------------
# route_layers.tcl : signal and clock layers for placement and routing
# ---------------------------------------------------------------------------
# met5 carries the supply straps only.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
