# ---------------------------------------------------------------------------
# post_global_place.tcl : channel guides off, scan chains stitched
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/channel_guides_off.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
