# ---------------------------------------------------------------------------
# pre_cts.tcl : fences opened to new cells, tie padding
# ---------------------------------------------------------------------------
# The fences hold each unit together through placement. The tree's buffers
# and the later repair and hold buffers join no group, so exclusive fences
# pushed them into the channels between the macros, where global routing
# overflowed (run 14). From here on the fences keep their own cells in but
# let other cells in too.
foreach region [[ord::get_db_block] getRegions] {
    $region setRegionType INCLUSIVE
}

source $::env(FLOW_DIR)/tie_padding.tcl
