# ---------------------------------------------------------------------------
# tapcell.tcl : well taps every 14 um along each row
# ---------------------------------------------------------------------------
# The kit's limit is 15 um from a tap along both wells. Rows are cut 2 um
# clear of each SRAM's top and bottom, the halo of its supply grid, and
# 30 um clear of its sides, so the 60 um channels between macros that stand
# side by side hold no cells. The tree builder had put clock buffers there
# (run 25), and their routed nets ran up to 2.9 mm for an 860 um span.
tapcell \
    -distance 14 \
    -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 30 \
    -halo_width_y 2
