# ---------------------------------------------------------------------------
# clock_cells.mk : cells of the clock trees
# ---------------------------------------------------------------------------
# Only the size-16 clock buffer and inverter. With sizes 4 and 8 in the
# list the builder spent whole levels on weak cells and on fanout-1 stages
# of clkbuf_4 (0.34 ns each at ss), and the core tree reached 4.78 ns of
# insertion at ss (runs 37 and 40). With size 16 alone the same placement
# gave 9 to 11 levels in place of 11 to 14 and 3.97 ns (run 43). The
# builder's options are in tools/clock_tree.mk.
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16
