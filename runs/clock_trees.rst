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
