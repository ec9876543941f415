# ---------------------------------------------------------------------------
# clock_cells.mk : cells and options of the clock trees
# ---------------------------------------------------------------------------
# Only the size-16 clock buffer and inverter. With sizes 4 and 8 in the
# list the builder spent whole levels on weak cells and on fanout-1 stages
# of clkbuf_4 (0.34 ns each at ss), and the core tree reached 4.78 ns of
# insertion at ss (runs 37 and 40). With size 16 alone the same placement
# gave 9 to 11 levels in place of 11 to 14 and 3.97 ns (run 43).
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16

# Left unbounded, the builder and the later setup repair spend skew on the
# worst paths: run 27's routed core tree had 1.69 ns of skew at ss. With the
# skew bounded here and the repair kept off the tree (SKIP_LAST_GASP in
# config.mk) run 28 had 0.87 ns and still met setup.
# The load ratio lets the upper levels run with slower edges, which takes
# levels out of the tree, and the sink slew bound holds the leaves under it
# (aim 0.20 ns at ss), so that the clock pins stay under sign-off's 150 ps
# at tt (135 ps in the trial of run 43's tree). Alone, the load ratio left
# 22,122 clock pins over 150 ps at tt, and the sink slew bound without the
# load ratio was not taken up by the builder (runs/clock_trees.rst,
# section 6).
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew 0.5 -load_ratio 1.2 -max_sink_slew 0.25
