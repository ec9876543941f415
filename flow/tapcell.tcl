# ---------------------------------------------------------------------------
# tapcell.tcl : well taps every 14 um along each row
# ---------------------------------------------------------------------------
# The kit's limit is 15 um from a tap along both wells. Rows are cut 2 um
# clear of each SRAM, the halo of its supply grid.
tapcell \
    -distance 14 \
    -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 2 \
    -halo_width_y 2
