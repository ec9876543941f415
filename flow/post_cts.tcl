# ---------------------------------------------------------------------------
# post_cts.tcl : constraints again on the built tree, then repair
# ---------------------------------------------------------------------------
source $::env(FLOW_DIR)/clock_buffers.tcl

# The port delays count from the mean arrival at the registers, which only
# the built tree gives, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(WAXWING_SDC)

source $::env(FLOW_DIR)/test_clock_delay.tcl

repair_timing_helper {*}$::env(CTS_REPAIR_ARGS)

source $::env(FLOW_DIR)/tie_padding.tcl
detailed_placement
