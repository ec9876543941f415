# ---------------------------------------------------------------------------
# post_global_place.tcl : guides off, read registers, scan, clock muxes
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/channel_guides_off.tcl
source $::env(FLOW_DIR)/capture_registers.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/clock_roots.tcl
