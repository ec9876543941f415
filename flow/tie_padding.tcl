# ---------------------------------------------------------------------------
# tie_padding.tcl : one free site either side of each tie cell
# ---------------------------------------------------------------------------
# conb_1 beside some cells (o21ai_0, and3_1) breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
