# ---------------------------------------------------------------------------
# clock_cells.mk : cells and options of the clock trees
# ---------------------------------------------------------------------------
# The tree builder otherwise keeps to one family of clock buffers, which
# made run 10's core tree 5.4 ns deep against the 4.5 ns limit. With these
# buffers and inverters the same placement gave 3.9 to 4.0 ns.
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 \
                      sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16

# Left unbounded, the builder and the later setup repair spend skew on the
# worst paths: run 27's routed core tree had 1.69 ns of skew at ss. With the
# skew bounded here and the repair kept off the tree (SKIP_LAST_GASP in
# config.mk) run 28 had 0.87 ns and still met setup. A bound on the leaves'
# slew (-max_slew 0.12) made the tree deeper and its slew worse (run 30).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 0.5
