# ---------------------------------------------------------------------------
# clock_cells.mk : cells of the clock trees
# ---------------------------------------------------------------------------
# The tree builder otherwise keeps to one family of clock buffers, which
# made run 10's core tree 5.4 ns deep against the 4.5 ns limit. With these
# buffers and inverters the same placement gave 3.9 to 4.0 ns.
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 \
                      sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
