# ---------------------------------------------------------------------------
# clock_tree.mk : the tree builder's options, read by flow/config.mk
# ---------------------------------------------------------------------------
# These are options of laypnr's clock_tree_synthesis, which OpenROAD's does
# not have. The cells come from flow/clock_cells.mk.

# Left unbounded, the builder and the later setup repair spend skew on the
# worst paths: run 27's routed core tree had 1.69 ns of skew at ss. With the
# skew bounded here and the repair kept off the tree (SKIP_LAST_GASP in
# config.mk) run 28 had 0.87 ns and still met setup.
# The load ratio lets the upper levels run with slower edges, which takes
# levels out of the tree, and the sink slew bound holds the leaves under it
# (an aim of 200 ps at ss, LPN-0154), so that the clock pins stay under
# sign-off's 150 ps at tt (135 ps in the trial of run 43's tree). Alone,
# the load ratio left 22,122 clock pins over 150 ps at tt, and without the
# load ratio the builder kept its own 162.8 ps aim and took no notice of
# the sink slew bound (runs/clock_trees.rst, section 6).
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew 0.5 -load_ratio 1.2 -max_sink_slew 0.25
