# ---------------------------------------------------------------------------
# pre_cts.tcl : fences opened to new cells, tie padding, clock muxes held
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

# The clock muxes stay where flow/clock_roots.tcl put them: in run 23 the
# repair after the tree moved the core mux 320 um west of the corner.
set clock_muxes [get_cells -quiet {u_core_clock_mux.u_mux u_lane_clock_mux*.u_mux.u_mux}]
if {[llength $clock_muxes] != 5} {
    error "pre_cts.tcl: [llength $clock_muxes] clock muxes found, 5 expected"
}

# The core tree starts at the kit's strongest mux2. Its sharper edge speeds
# up the root buffer and the levels below: with mux2_2 the core mux took
# 0.52 ns at ss, and on run 80's layout mux2_8 brought every core sink 0.25
# ns earlier (mux2_4: 0.15 ns). The lane trees are short and keep mux2_2.
# Only the wider mux is legalized, beside where it stood.
replace_cell [get_cells u_core_clock_mux.u_mux] sky130_fd_sc_hd__mux2_8
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ne "u_core_clock_mux.u_mux"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
[[ord::get_db_block] findInst u_core_clock_mux.u_mux] setPlacementStatus PLACED
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach mux $clock_muxes {
    [sta::sta_to_db_inst $mux] setPlacementStatus FIRM
}
set_dont_touch $clock_muxes
