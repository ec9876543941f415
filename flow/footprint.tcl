# ---------------------------------------------------------------------------
# footprint.tcl : L outline and port pins, in the floorplan step
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/notch.tcl
source $::env(FLOW_DIR)/pins.tcl
