..
   -------------------------------------------------------------------------
   clock_trees.rst : core clock tree depth, trunk trial and cell list
   -------------------------------------------------------------------------

=====================
Clock Trees
=====================

1. Finding
==========

The first full passes (runs 9 and 10) built the clock trees with the tree
builder's own choice of cells. The core tree came out 5.36 to 5.49 ns deep
at the slow corner with placement parasitics, against the specification's
insertion limit of 4.5 ns. The builder's log gave the cause:

.. code-block:: text

   [INFO CTS-0934] Sign-off wants the ways from a clock to its registers alike,
                   so the tree keeps to the families of sky130_fd_sc_hd__clkbuf_1.
   [WARNING CTS-0946] These families add 33 % to the latency of the tree.
   [INFO CTS-0901]  Latency 5357.4 - 5487.4 ps, skew 130.0 ps

Each lane tree was 1.5 to 1.8 ns deep with up to 41 ps of skew, inside its
3.5 ns and 0.5 ns limits.

2. Trials
=========

``make clock-trial`` builds the trees on a placed database and prints each
tree's latency range from the builder's report (slow corner, placement
parasitics). All trials below ran on run 10's placement, on 4 threads. The
trunk of ``flow/clock_trunk.tcl`` is the specification's plan: placed
clkbuf_16 buffers from the ``core_clk`` pin north to the middle of the bend,
then one chain of buffers to the centre of the sinks of each region (west
leg 6,596 sinks, south leg 4,504, bend 6,148), kept with set_dont_touch so
that the builder builds and balances the trees below them.

.. table:: Core tree by trial

   ========================== ============================== ================= ===========
   Trunk                      Cells                          Latency (ns)      Skew (ps)
   ========================== ============================== ================= ===========
   none                       builder's own                  5.36 to 5.49      134
   none                       clkbuf and clkinv, 4 to 16     3.89 to 4.04      147
   planned trunk, 3 branches  clkbuf and clkinv, 4 to 16     5.11 to 5.48      369
   ========================== ============================== ================= ===========

The planned trunk added 1.2 to 1.4 ns and more than doubled the skew. Its
chains of fixed buffers reach each region's centre before the builder's
tree starts, and the builder then delays the two nearer regions to match
the west leg, whose chain is the longest (seven buffers over 2,450 um from the pin).
Trials on the earlier placement of run 8 gave the same order: 4.2 to 5.5 ns
with the trunk in each of its forms, against 3.6 to 3.8 ns without it.
Listing the branch nets to the builder in place of fixing the buffers left
every net behind a clock gate unbalanced, with 3.1 ns of skew.

3. Decision
===========

The flow builds every tree from its clock mux with clock buffers and
inverters of sizes 4 to 16 (``flow/clock_cells.mk``), which met the
insertion limit in run 11 (3.90 to 4.04 ns by the builder's estimate). The
planned trunk is not used, and the specification's clock structure is not
met in that respect. The lane trees stay inside the corner region because
their registers are fenced there (``flow/logic_regions.tcl``).

4. Entry at the Inner Corner
============================

The core clock entered at the middle of the south edge, and in run 22 the
global placer had put its mux 450 um south of the inner corner, at the end
of a 970 um wire. Runs 23 to 25 move ``core_clk`` and ``test_clk`` to the
notch's edges beside the corner and place the five clock muxes there
(``flow/clock_roots.tcl``); run 23 also gives every unit a fence. The trials
below ran ``make clock-trial`` on the placed database of each run, on 3 or 4
threads, with the flow's cell list. The figures are the builder's own
report (slow corner, placement parasitics) and compare settings on one
placement, not the flow's repaired tree.

.. table:: Core tree by entry and builder option

   =============== ====================================================== ============ =========
   Placement       Options                                                Latency (ns) Skew (ps)
   =============== ====================================================== ============ =========
   run 22 (south)  none                                                   4.28 to 4.51 234
   run 23 (corner) none                                                   5.18 to 5.35 171
   run 23 (corner) ``-sink_clustering_size 40``                           4.49 to 4.73 237
   run 23 (corner) ``-load_ratio 1.2``                                    3.95 to 4.19 239
   run 23 (corner) ``-load_ratio 1.2 -max_sink_slew 0.22``                4.01 to 4.48 468
   run 23 (corner) ``-max_sink_slew 0.22 -sink_clustering_size 40``       4.23 to 4.58 348
   run 23 (corner) ``-load_ratio 1.2 -max_sink_slew 0.22 -max_skew 0.45`` 4.32 to 4.85 528
   run 23 (corner) ``-max_skew 0.45``                                     5.38 to 5.60 216
   run 23 (corner) ``-distance_between_buffers 500``                      5.08 to 5.62 539
   run 23 (corner) ``-apply_ndr full``                                    5.18 to 5.35 171
   =============== ====================================================== ============ =========

On its own the entry at the corner made the trial's tree 0.9 ns deeper,
because the fenced engines 0 and 1 now fill the north half of the west leg
and the sinks spread further. The load ratio, which lets the tree's upper
levels run with slower edges, took 1.2 ns off, but its leaf slew of 323 ps
at ss would fail sign-off's 150 ps clock-slew bar at tt. A bound on skew did
not hold the skew it was given.

In the flow's own build, with both corners and the timing-driven tree, the
same placements gave 3.6 to 4.9 ns at clock tree time whatever the options,
and the routed, extracted tree reached 6.9 to 8.7 ns at ss (``make
clock-check``, runs 23 to 25). The late sinks are the registers behind the
engines' window-store clock gates: in run 24 the gated tree of engine 3's
second window store runs from the gate into the channel between record
banks 2 and 3, down to the fence's south edge and back, and the routed
nets of that zigzag carry 480 fF each, over twice their spans. Post-tree
``repair_clock_tree`` with a skew bound undid its own round for the core
clock (run 23's database). The core tree therefore still misses the
specification's insertion and skew limits.

5. Clock-Pin Slew
=================

Sign-off bars 150 ps at every register clock pin at tt. On run 31's final
layout, timed with its extraction and a 150 ps clock-path bound, 3,653
register clock pins read more, on 202 leaf nets. The leaves are the core
tree's: one clkbuf_16 drives about 25 registers over 500 to 700 um of wire,
and 2,774 of those pins also sit behind a leaf buffer whose input edge is
already slow (0.25 to 0.35 ns at tt), from upper nets of 1 to 2 mm with a
few buffers on them.

.. code-block:: text

   44 pins  0.16 ns  clknet_leaf_11__000785_     clkinv_16, 44 registers, 719 um, input 0.22 ns
   26 pins  0.19 ns  clknet_leaf_17__000777_     clkbuf_16, 26 registers, 644 um, input 0.15 ns
    8 pins  0.34 ns  clknet_9_80__f__000769_     clkbuf_16, 8 leaf buffers, 1,507 um (0.54 ns at ss)

Four attempts were made, and the last nearly meets the bar:

.. table:: Clock-pin slew attempts

   ======= ================================================================ ==========================================
   Run     Attempt                                                          Outcome
   ======= ================================================================ ==========================================
   23      builder's sink slew aim (``-max_sink_slew 0.22``), with and      leaf slew 323 ps at ss by the builder's
           without a load ratio and cluster size (section 4)                report; deeper or more skewed trees
   30      builder's slew bound on the leaves (``-max_slew 0.12``)          deeper tree, 533 ps at a register
   31      ECO trial: each net over 130 ps at tt keeps its driver for the   dropped, see below
           near half of its loads, and a copy of the driver on the same
           input takes the far half
   33, 34  after the tree, buffers whose sinks lie in one fence join it,    5 pins left at tt; more pins over the
           beside their sinks (``flow/clock_buffers.tcl``)                  0.5 ns limit at ss
   ======= ================================================================ ==========================================

The ECO trial ran the first ECO round on run 31's routed layout with the
split ahead of the repairs. It split 712 of 753 slow nets (the rest were
gate outputs and single-load nets) and moved each driver to the middle of
its loads. The repairs that followed read setup at -1.54 ns on 564 ends and
hold at -3.25 ns, and added 13,050 hold buffers. Legalization with the
unchanged cells locked then moved 1,370 cells by more than 12 rows, one
leaf buffer by 702 um, and the placement check stopped the round. Moving
the leaf drivers into the fenced units, which the locked placement leaves
full, is the cause of the displacement. A split that keeps the drivers in
place would add about 10,000 um2 of clock buffers, 0.11% of the L, against
the 0.1% that utilization leaves (55.90% against 56%).

The cause was found in the placement instead: the leaf drivers stood
outside the fences, up to 556 um from the middle of their registers
(run 31, every one of 1,675 leaf nets with a driver in no group). Runs 33
and 34 move them in after the tree is built (runs/closure.rst, section 7).
Five clock pins stay over the bar at tt in run 35 by the ECO stage's
timing session, the clock gates' CLK pins of engines 0 to 2 (up to
0.24 ns) and the clk0 pins of encoder histories 0 and 3. Sign-off's clocks
check, which reads 127 ps at tt in run 35's whole run against its 150 ps
bar, passed, and the pending row for clock-pin slew was taken out
(runs/closure.rst, section 8).

6. Fewer and Faster Levels (runs 41 to 43)
==========================================

Run 40's core tree was read stage by stage with the clock check's path
listing (``make clock-check``, extraction at ss, no derates). Its latest
sink, record bank 1's clk0, sat 12 stages below the port. Three of them
were fanout-1 clkbuf_4 stages, and the stages of clkbuf_16 took 0.41 to
0.49 ns each:

.. code-block:: text

   cell          input output  next  fanout  instance
   mux2_2        0.038  0.365  0.366    1  u_core_clock_mux.u_mux
   clkbuf_16     0.366  0.829  0.877    1  clkbuf_0__000769_
   clkinv_8      0.877  1.187  1.189    3  clkbuf_2_0_0__000769_
   clkinv_16     1.189  1.442  1.480    2  clkbuf_3_1_0__000769_
   clkbuf_16     1.480  1.917  1.931    3  clkbuf_4_1__f__000769_
   clkbuf_16     1.931  2.423  2.449    4  clkbuf_leaf_0__000769_
   clkbuf_4      2.449  2.803  2.803    1  clkbuf_6_5_0__000769_
   clkbuf_16     2.803  3.217  3.220    3  clkbuf_7_6_0__000769_
   clkbuf_4      3.220  3.555  3.555    1  clkbuf_8_9_0__000769_
   clkbuf_8      3.555  3.885  3.887    2  clkbuf_9_30_0__000769_
   clkbuf_16     3.887  4.340  4.353    3  clkbuf_10_8__f__000769_
   clkbuf_4      4.353  4.774  4.778    1  clkbuf_leaf_1052__000769_

Every sink's path was then split into the stages that branch and the
fanout-1 buffers. Without the fanout-1 buffers, the latest paths were
those of engine 2's template gate (13 stages, 4.53 ns including the root
buffer): the gated branches set the depth to which the builder balanced
the rest, and each ungated branch carried one to four fanout-1 clkbuf_4
or clkinv_4 stages of 0.23 to 0.35 ns to meet it. The small cells are
therefore the builder's delay cells, and the depth of the upper tree is
what the gated branches add to.

Each attempt below rebuilt the trees on run 40's placed database with the
flow's own clock tree and routing steps (3 or 4 threads, which give the
same tree as 8), and read the routed layout with the clock check's
extraction at ss before any ECO. Leaf buffers, path depth and the
builder's latency are from its log (CTS-0100, CTS-0102, CTS-0901). The
clock-pin slew is the worst register or SRAM clock pin at tt with the
kit's nominal extraction.

.. table:: Core tree by builder setting on run 40's placement (routed, before the ECO stage)

   ==== =========================================== ====== ===== ============== ============== ========
   Tr.  Cells and options                           Leaves Depth Builder (ns)   Routed at ss   Pin slew
                                                                                (ns)           at tt
   ==== =========================================== ====== ===== ============== ============== ========
   A    run 40's: sizes 4 to 16, max skew 0.5       1,654  11-14 4.14 to 4.98   4.927, 0.916   161 ps
   B    clock inverters only                        1,808  13-18 3.63 to 4.75   stopped        --
   C    A, clusters of 40 sinks, 200 um             1,346  11-13 3.96 to 5.17   4.851, 0.981   --
   D    A, clock wire RC of met3 and met4           1,654  11-14 4.14 to 4.98   4.927, 0.916   --
   E    A, load ratio 1.2                           1,048  9-11  3.74 to 4.91   4.343, 0.887   217 ps
   F    A, load ratio 1.2, sink slew 0.25 ns        1,339  11-13 3.97 to 4.79   4.586, 0.690   139 ps
   G    A, clock gates may be copied                1,654  11-14 4.14 to 4.98   4.927, 0.916   --
   H    A, load ratio 1.0                           1,126  10-13 4.03 to 5.08   4.734, 1.010   --
   I    A, load ratio 1.2, sink slew 0.30 ns        1,376  10-12 3.68 to 4.75   4.260, 0.728   --
   J    A, load ratio 1.5, sink slew 0.25 ns        1,339  11-13 3.97 to 4.79   4.586, 0.690   --
   O    A, load ratio 1.2, sink slew 0.27 ns        2,331  10-13 3.94 to 4.90   4.737, 0.891   --
   P    A, load ratio 1.2, sink slew 0.23 ns        1,323  11-14 4.08 to 5.33   4.782, 0.873   --
   N    A, sink slew 0.25 ns                        2,958  11-14 3.94 to 5.33   5.210, 1.400   --
   K    sizes 8 and 16, sink slew 0.25 ns           1,949  11-14 4.21 to 4.98   4.928, 0.759   --
   K2   sizes 8 and 16, load ratio 1.2, sink slew   1,510  9-11  3.48 to 4.48   4.097, 0.775   137 ps
        0.25 ns
   K3   size 16, load ratio 1.2, sink slew 0.25 ns  1,108  9-11  3.44 to 4.25   3.962, 0.659   135 ps
   K5   K2's cells and options, max skew 0.3        1,192  10-13 4.02 to 5.00   4.736, 0.851   --
   K6   K3, sink slew 0.24 ns                       1,110  10-13 3.40 to 4.42   --             --
   K7   K3, load ratio 1.0                          1,108  9-11  3.44 to 4.25   3.962, 0.659   --
   ==== =========================================== ====== ===== ============== ============== ========

The four items of the closure plan came out as follows.

- Fewer levels. Larger clusters alone (C) cut the leaves by a fifth but
  left the depth and made the latest sink later. The load ratio (E) took
  two levels out, but with the leaves' slew aim doubled (LPN-0154: 325.7
  ps) 22,122 clock pins read over 150 ps at tt. A sink slew bound held the
  leaves only together with the load ratio: alone (N) the builder kept
  its own aim of 162.8 ps and built 2,958 leaves. The bound's effect is
  not monotonic (O, P, K6), so the one value that met the tt bar was kept,
  0.25 ns, an aim of 200 ps.
- Faster levels. A list of inverters only (B) built 13 to 18 levels and
  overflowed the global route, and the run was stopped. Taking the size-4
  cells out (K2) and then the size-8 ones (K3) removed the weak delay
  stages: K3's tree has no fanout-1 buffer on its latest path, four
  clkinv_16 levels at the top of 0.25 to 0.30 ns each, and four clkbuf_16
  levels below.
- The wire model. The builder prices clock trunks by the layers they are
  routed on, not by the flow's averaged clock wire RC (EST-0326: "Clock
  trunks are priced by the layers on which they will be routed, not by
  set_wire_rc -clock"). D, with met3 and met4 values, built the same tree
  to the wire, so ``flow/layer_rc.tcl`` is unchanged.
- The root and the delay stages. The fanout-1 clkbuf_4 stages were the
  builder's balancing delays (above), and they go with the small cells.
  Copying the clock gates (G) changed nothing. In K3 the SRAM clock pins
  arrive at 3.40 to 3.85 ns, inside the registers' range. The core mux
  (mux2_2) now drives a clkinv_16 and takes 0.52 ns. It was not resized,
  since the tree met its limits without that.

The builder's log for the core tree, run 40 against run 43:

.. code-block:: text

   run 40
   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 162.8 ps at the registers (the libraries' pace and -load_ratio; -max_slew sets another) and drive 64 pin(s) at most
   [WARNING CTS-0912] The tree of core_clk has a skew of 836.7 ps, and routing may add 242.7 ps. That passes -max_skew.
   [INFO CTS-0018]     Created 1981 clock buffers.
   [INFO CTS-0100]  Leaf buffers 1654
   [INFO CTS-0102]  Path depth 11 - 14
   [INFO CTS-0901]  Latency 4143.4 - 4980.2 ps, skew 836.7 ps, largest slew at a register 321.1 ps, wire 572353 um
   run 43
   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 200.0 ps at the registers (-max_sink_slew, less what routing adds) and drive 64 pin(s) at most
   [WARNING CTS-0912] The tree of core_clk has a skew of 811.8 ps, and routing may add 195.9 ps. That passes -max_skew.
   [INFO CTS-0018]     Created 1329 clock buffers.
   [INFO CTS-0100]  Leaf buffers 1108
   [INFO CTS-0102]  Path depth 9 - 11
   [INFO CTS-0901]  Latency 3440.0 - 4251.8 ps, skew 811.8 ps, largest slew at a register 306.7 ps, wire 508198 um

The builder still reports a skew over its 0.5 ns bound and takes it as
passing (CTS-0912), as in run 39. Its figures are estimates made before
the buffers join their fences and before routing, and the routed tree of
run 43 reads 0.661 ns in the clock check; the cause of the gap was not
traced.

Run 41 built F's settings through the ECO stage (4.589 ns, 0.705 ns at
ss), run 42 K2's (stopped in the ECO stage when K3's trial read better)
and run 43 K3's. Run 43's latest path after the ECO stage:

.. code-block:: text

   cell          input output  next  fanout  instance
   mux2_2        0.037  0.560  0.561    1  u_core_clock_mux.u_mux
   clkinv_16     0.561  0.852  0.873    1  clkbuf_0__000769_
   clkinv_16     0.873  1.177  1.192    2  clkbuf_2_0_0__000769_
   clkinv_16     1.192  1.490  1.509    2  clkbuf_3_0__f__000769_
   clkinv_16     1.509  1.777  1.792    4  clkbuf_leaf_1__000769_
   clkbuf_16     1.792  2.256  2.274    2  clkbuf_5_2_0__000769_
   clkbuf_16     2.274  2.818  2.849    4  clkbuf_6_8_0__000769_
   clkbuf_16     2.849  3.457  3.483   11  clkbuf_7_28__f__000769_
   clkbuf_16     3.483  3.956  3.965   20  clkbuf_leaf_291__000769_

.. table:: Run 43 against run 40 (ECO stage's layout, own checks)

   =================================== =============== ================ ================
   Figure                              Limit           Run 40           Run 43
   =================================== =============== ================ ================
   core tree at ss, insertion and skew 4.5 ns, 0.7 ns  4.778, 0.770     3.965, 0.661
   core tree at ff                     4.5 ns, 0.7 ns  1.721, 0.271     1.467, 0.233
   lane trees, worst at ss             3.5 ns, 0.5 ns  1.638, 0.215     1.695, 0.134
   core tree levels below the mux      --              11 to 14         9 to 11
   clock buffers and inverters         --              1,981            1,329
   setup at ss, hold (ECO figures)     0 ns            +0.066, +0.059   +0.053, +0.064
   widest Gray spread at ss            1.5 ns          0.767 ns         1.303 ns
   utilization over the L              56%             55.85%           55.68%
   =================================== =============== ================ ================

The widest Gray spread grew to 1.303 ns on lane 0's write pointer, inside
its limit, and the setup margin at ss is 13 ps smaller. The tree's
structure, built by the builder from each mux with the buffers moved into
the fences afterwards, is unchanged; specification section 9.4 now names
the cells and options.

7. The Check's Extraction and the Lockup Latches (runs 44 and 45)
=================================================================

Run 44, ``make signoff`` of run 43's configuration from a clean checkout,
built the same DEF as run 43. It was stopped during its sign-off run, after
the slack check had passed, when run 43's core tree was read with the ECO
stage's extraction in place of the router's. That extraction is the one
whose timing equals sign-off's (setup +0.053 ns by both), and it read the
core tree 0.16 ns later and its skew 0.067 ns larger:

.. table:: Run 43's core tree at ss by extraction

   =============================== ============= ========= ======== ==================================
   Extraction                      Insertion     Skew      Earliest Earliest sink
   =============================== ============= ========= ======== ==================================
   the router's (clock check)      3.965         0.661     3.304    ``u_scan_lockup_3_6/GATE_N``
   the ECO stage's (as sign-off)   4.125         0.728     3.396    ``u_scan_lockup_3_6/GATE_N``
   =============================== ============= ========= ======== ==================================

By the second the tree missed its skew limit by 0.028 ns, so the clock and
Gray checks now read the ECO stage's SPEFs whenever they judge that stage's
own layout, and ``make signoff`` builds them first. The earliest sink was a
scan lockup latch alone on a clkbuf_16 leaf, 0.048 ns ahead of the
earliest register (engine 1's ``fine_samples``, 3.444 ns). The ECO stage
now gives such a leaf a clock delay cell (clkdlybuf4s25_2), which it did
for the four lockup latches of the core tree and one of lane 3's (run 45,
the ECO stage alone on run 43's flow). A lockup latch holds its data for
half a cycle, so the later clock costs it no margin.

.. table:: Run 45 against run 43 (ECO stage's extraction)

   =================================== =============== ================ ================
   Figure                              Limit           Run 43           Run 45
   =================================== =============== ================ ================
   core tree at ss, insertion and skew 4.5 ns, 0.7 ns  4.125, 0.728     4.124, 0.682
   core tree at ff                     4.5 ns, 0.7 ns  1.552, 0.264     1.552, 0.246
   worst lane skew at ss               0.5 ns          0.134            0.207
   setup at ss, hold (ECO figures)     0 ns            +0.053, +0.064   +0.053, +0.057
   widest Gray spread at ss            1.5 ns          1.306            1.308
   utilization over the L              56%             55.68%           55.68%
   =================================== =============== ================ ================

The skew has 0.018 ns to spare. The next earliest sinks are engine 1's
registers under its peak gate and on two leaves of the ungated tree (3.44
to 3.46 ns), in the same engine as the latest sink (4.124 ns). No change
was made there.
