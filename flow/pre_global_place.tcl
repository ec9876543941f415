# ---------------------------------------------------------------------------
# pre_global_place.tcl : channel guides and the router's own settings
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/channel_guides.tcl

# Settings that only the router has stand beside its make include. They
# are kept in the design, so the later repairs follow them too.
if {[info exists ::env(ROUTER_SETTINGS_TCL)]} {
    source $::env(ROUTER_SETTINGS_TCL)
}
