..
   -------------------------------------------------------------------------
   own_checks.rst : clock trees, Gray pointer buses and utilization
   -------------------------------------------------------------------------

=====================================
Own Layout Checks
=====================================

1. Checks
=========

Three targets of the specification are not measured by sign-off, so the
project measures them on a saved layout. ``make clock-check``, ``make
gray-check`` and ``make utilization`` take ``DATABASE=`` (default the final
layout, ``6_final.odb``) and write their figures as rows of key, value and
limit under ``build/checks``. ``flow/judge_figures.py`` prints them and fails
on any figure over its limit, unless ``signoff/pending`` has a row whose key is
the check's own (``clock_tree``, ``gray_buses`` or ``utilization``). A missing
layout, a session that stops or a figures file that does not parse fails
whatever is pending.

The clock and Gray figures come from the router, one corner in each session,
in mode ``func`` with the committed SDC read after ``clock_tree_built`` is
set. Parasitics are read from ``SPEF_SLOW`` or ``SPEF_FAST`` when given,
extracted on a routed layout with the kit's rules for the corner (max RC at
ss, min RC at ff, as sign-off takes them), and estimated on a placed one.
Since commit 94c339c the extraction also sets the kit's nominal cut
resistances, as the ECO stage's extraction does (run 36's core tree at ss:
0.011 ns more insertion with them).
Sections 1.1 and 4 give the measurement as it stands since commit 62d0264;
the figures of section 3 were taken before, with the gate inputs as sinks,
the SDC's derates and the platform's single extraction model.

The limits are listed below.

.. table:: Limits

   ======================================== ============ ================================
   Figure                                   Limit        Key
   ======================================== ============ ================================
   ``core_clk`` insertion, skew             4.5, 0.7 ns  ``clock_tree:C:core_clk:*``
   each ``lane_clkN`` insertion, skew       3.5, 0.5 ns  ``clock_tree:C:lane_clkN:*``
   Gray bus bit-to-bit spread               1.5 ns       ``gray_buses:C:laneN:BUS:spread_ns``
   Gray bus launch to first stage           8.0 ns       ``gray_buses:C:laneN:BUS:launch_ns``
   cells, taps and macros over the L        56%          ``utilization:pct``
   ======================================== ============ ================================

C is the corner (ss or ff) and BUS is ``write_pointer`` or ``read_pointer``.

1.1 Clock sinks and latency
---------------------------

The sinks of a clock are the clock pins of its flip-flops and latches and
both clock pins of each SRAM. A register behind a clock gate is a sink at its
own pin, with the gate's delay in its latency. The gates' own clock inputs
lie up the tree, early by the depth of the tree below them, so their range
is shown as ``gate_inputs_ns`` and not judged. A sink's latency is the late
arrival of the clock's rising edge at its pin, counted from 0 at the port,
with the SDC's OCV derates taken off, because the timing budget counts them
apart. Insertion is the largest latency of a clock, and skew the largest
less the smallest.

1.2 Gray pointer buses
----------------------

Each lane has two buses: ``write_pointer_gray`` into the core's
``u_write_pointer_sync`` and ``read_pointer_gray`` into the lane's
``u_read_pointer_sync``, six bits each. A bit's arrival is the later of its
rise and fall at the first stage's D pin, late and derated, counted from the
source clock's edge at its port, so the launching registers' clock skew is
part of the spread. The spread is the latest bit's arrival less the
earliest's. The launch figure runs from the source edge at the launching
register's clock pin to the D pin, for the slowest bit. Each D pin must be
reached from its source clock, or the check stops.

1.3 Utilization
---------------

``flow/utilization.py`` reads the layout as DEF, with the LEFs. The figure is
the area of standard cells, taps (class CORE WELLTAP) and SRAMs (class BLOCK)
over the L, which is the die box less its northeast quarter. Fill (class CORE
SPACER) and decap cells are left out. The die must equal ``flow/outline.mk``.

2. Runs on the First Route
==========================

The checks were first run at commit ff069dd on ``5_route.odb`` of run 8, the
first route, made at commit e579fb5 with the stock clock tree. Its wires were
extracted. ``3_place.odb`` of the same run served for utilization after
placement.

.. code-block:: text

   clock_tree:ss:core_clk:skew_ns               1.928       0.7  OVER
   clock_tree:ff:core_clk:skew_ns               0.773       0.7  OVER
   FAIL: 2 figures over their limits

The clock figures are listed below.

.. table:: Clock figures of 5_route.odb (ns)

   =========== ========= ========= ======== ========= ========= ========
   Clock       ss insert ss skew   ss leaf  ff insert ff skew   ff leaf
   =========== ========= ========= ======== ========= ========= ========
   core_clk    4.011     1.928     0.397    1.590     0.773     0.222
   lane_clk0   1.333     0.026     0.026    0.543     0.028     0.028
   lane_clk1   1.213     0.018     0.018    0.494     0.015     0.015
   lane_clk2   1.247     0.027     0.027    0.503     0.017     0.017
   lane_clk3   1.313     0.023     0.023    0.537     0.014     0.014
   =========== ========= ========= ======== ========= ========= ========

Insertion is met on every clock. The core skew fails at both corners, and is
set by the 16 clock gates. The stock tree drives their inputs 2.08 to 2.81 ns
after the port at ss, while its 29,401 registers lie between 3.62 and 4.01 ns
and its 24 SRAM pins between 3.61 and 3.93 ns. The tree must bring the
gates' inputs within 0.7 ns of the leaves, or the specification must say
that gate inputs do not count.

The Gray bus figures are listed below.

.. table:: Gray bus figures of 5_route.odb (ns)

   ====== =============== ========= ========= ========= =========
   Lane   Bus             ss spread ss launch ff spread ff launch
   ====== =============== ========= ========= ========= =========
   0      write pointer   0.340     1.116     0.110     0.354
   0      read pointer    0.113     0.885     0.048     0.287
   1      write pointer   0.381     1.155     0.122     0.367
   1      read pointer    0.097     0.850     0.035     0.268
   2      write pointer   0.062     0.825     0.026     0.263
   2      read pointer    0.189     0.933     0.062     0.293
   3      write pointer   0.742     1.515     0.275     0.518
   3      read pointer    0.249     0.865     0.130     0.278
   ====== =============== ========= ========= ========= =========

Every bus passes. The widest spread, lane 3's write pointer at ss, comes from
bit 5, which reaches its synchronizer through two repair buffers.

The utilization figures are listed below.

.. table:: Utilization over the L of 7.932 mm2

   ============ ============ ========== ============ ============ ========
   Layout       Cells (mm2)  Taps (mm2) SRAMs (mm2)  Fill (mm2)   Figure
   ============ ============ ========== ============ ============ ========
   3_place.odb  1.860        0.079      3.039        0            62.76%
   5_route.odb  1.928        0.079      3.039        2.676        63.62%
   ============ ============ ========== ============ ============ ========

Both fail the 56% limit. The outline was sized so that the synthesized area
(4.438 mm2) fills 56% of the L, and the taps, the placement's repair buffers
and the clock tree add 0.61 mm2 to it by the route.

3. Runs on the Final Layout
===========================

The checks were run again at commit cd251f4 on the first final layout whose
tree was built from clock buffers and inverters of sizes 4 to 16
(``6_final.odb``, flow of commit 1334556). Its wires were extracted, and the
latencies agree with those of the flow's own ``6_final.spef`` (4.891 ns
at the latest core sink).

.. code-block:: text

   clock_tree:ss:core_clk:insertion_ns          4.891       4.5  OVER
   clock_tree:ss:core_clk:skew_ns               2.681       0.7  OVER
   clock_tree:ff:core_clk:skew_ns               1.189       0.7  OVER
   FAIL: 3 figures over their limits

The clock figures are listed below. Each lane clock now has one lockup
latch among its sinks, and the core clock four.

.. table:: Clock figures of 6_final.odb (ns)

   =========== ========= ========= ======== ========= ========= ========
   Clock       ss insert ss skew   ss leaf  ff insert ff skew   ff leaf
   =========== ========= ========= ======== ========= ========= ========
   core_clk    4.891     2.681     0.977    2.107     1.189     0.572
   lane_clk0   1.887     0.093     0.093    0.724     0.042     0.042
   lane_clk1   1.737     0.073     0.073    0.699     0.037     0.037
   lane_clk2   1.623     0.089     0.089    0.637     0.045     0.045
   lane_clk3   1.609     0.116     0.116    0.633     0.063     0.063
   =========== ========= ========= ======== ========= ========= ========

The core tree fails insertion at ss and skew at both corners. At ss its
registers lie between 3.95 and 4.89 ns, its SRAM pins between 3.91 and
4.45 ns and its clock gates' inputs between 2.21 and 3.07 ns. The same layout
timed on placement estimates reaches 4.36 ns at most, so routing and
extraction add about 0.5 ns to the deepest branches. Without the gates the
leaves still spread by 0.98 ns at ss. The lane trees pass.

The Gray bus figures are listed below.

.. table:: Gray bus figures of 6_final.odb (ns)

   ====== =============== ========= ========= ========= =========
   Lane   Bus             ss spread ss launch ff spread ff launch
   ====== =============== ========= ========= ========= =========
   0      write pointer   0.440     1.234     0.153     0.405
   0      read pointer    0.117     0.868     0.047     0.280
   1      write pointer   0.507     1.309     0.198     0.449
   1      read pointer    0.104     0.868     0.041     0.278
   2      write pointer   0.072     0.853     0.037     0.275
   2      read pointer    0.040     0.855     0.014     0.271
   3      write pointer   0.446     1.254     0.169     0.425
   3      read pointer    0.073     0.834     0.024     0.262
   ====== =============== ========= ========= ========= =========

Every bus passes, with at least 0.99 ns of spread and 6.69 ns of launch to
spare. Utilization is 64.38% (cells 1.988 mm2, taps 0.079 mm2, SRAMs
3.039 mm2), over the 56% limit.

4. Bad Inputs
=============

Each check was seen to fail on a bad input made at run time from
``5_route.odb`` of run 8, listed below, and again from the final layout,
where the same figures failed. The clock and Gray cases are edited in a
scratch router session and timed at ss. The edited nets lose their wires, so
those layouts no longer count as routed and are timed on estimates.

.. table:: Bad inputs

   =================== ============================================= ==========================================
   Target              Input                                         Figures over their limits
   =================== ============================================= ==========================================
   ``clock-check-bad`` four ``dlygate4sd3_1`` cells on the leaf net  lane_clk0 skew 5.277, insertion 6.567
                       of ``capture_valid`` in lane 0
   ``gray-check-bad``  eight ``dlygate4sd3_1`` cells ahead of bit 2  lane 1 write pointer spread 9.452,
                       of lane 1's write-pointer synchronizer        launch 10.219
   ``utilization-bad`` an L at 50.00% with fill worth 10% more, and  62.61%, where the clean L passes
                       one buffer grown to 1 mm square
   =================== ============================================= ==========================================

A bad target passes only if the named figure is over its limit. A session
that stops, or figures that do not parse, fail it.

5. Unchecked
============

Both layouts have the tree builder's own core tree, not the trunk that the
floorplan plans. The extraction used the platform's single rule set, not the
kit's minimum and maximum rules that sign-off takes. An SRAM pin's latency is
taken at the clock's rising edge, although the SRAMs give read data after the
falling edge. No row was added to the pending list for the three misses.

6. Runs at the Freeze Outline
=============================

The checks were run on run 21 (commit 9608ecb's flow at the freeze outline),
with the sinks and corners of section 1.1 and the kit's extraction rules.
Its figures are listed below.

.. table:: Figures of run 21 (ns, %)

   ================================ ============ ============ ========
   Figure                           ss           ff           Limit
   ================================ ============ ============ ========
   core_clk insertion               4.885        1.818        4.5
   core_clk skew                    1.170        0.446        0.7
   worst lane insertion             1.916        0.674        3.5
   worst lane skew                  0.249        0.075        0.5
   worst Gray spread                0.336        0.107        1.5
   worst Gray launch                1.187        0.368        8.0
   utilization over the L           56.79                     56
   ================================ ============ ============ ========

The core tree and the utilization fail and are listed in
``signoff/pending``; the lane trees and every Gray bus pass at both
corners. Run 16, with the engines' fences at 65%, had measured 5.795 and
2.239 ns at ss, and run 11 on the trial outline 5.189 and 1.155 ns with
sign-off's parasitics.

7. Extraction and Path Listing (runs 43 to 46)
==============================================

The clock and Gray checks extract a routed layout in the router. On run
43's layout that extraction read the core tree at ss 0.16 ns earlier and
its skew 0.067 ns smaller than the ECO stage's extraction, whose timing
equals sign-off's (4.125 and 0.728 ns against 3.965 and 0.661 ns), which
put the check on the wrong side of the 0.7 ns limit. The cause of the
difference was not traced. Since commit c01ab47 both checks read the ECO
stage's SPEFs whenever they judge that stage's own layout, and fail when
those files are missing; ``make signoff`` builds them first. Other
layouts are still extracted in the router, and the bad inputs, whose edited nets lose their wires, are timed on estimates.

Since commit 6d9c107 the clock check's report also lists the sinks after
the insertion limit and, stage by stage, the paths to the latest and the
earliest sink of each clock (cell, input and output arrival, the next
stage's input arrival and the fanout). ``runs/clock_trees.rst``, sections 6
and 7, reads run 40's and run 43's trees from it.

The view checks read sign-off's timing of the same layout. Since commit
df40226 a missing or unreadable timing file, figure file or SDC stops them
with one line that names the file, for example
``handoff_slack.py: sign-off timing /nonexistent/timing/func/ss_100C_1v60/sta.tsv is missing``,
and exit 1, where they stopped with a Python traceback before. A partial
sign-off run with some corners missing now stops the comparison instead of
printing a failing row for each missing corner.


8. Spare Islands and Lane Timing (release 1.3)
==============================================

``make spare-check`` reads release 1.3's routed DEF and writes the figures
below. Spares are found by the prefix ``spare_`` alone, grouped into
islands by their number, and an island counts only when it holds exactly
the mix of the specification, section 9.5. The reach is measured from the
centre of every design cell (standard cells less taps, fill and spares) to
the nearest complete island's centre. Every register or latch that is not
a scan flop, a lockup latch or a clock gate must carry the prefix, and the
scan trace and the floorplan check take the same prefix for the registers
that they leave outside the chains.

.. table:: Spare check on run 54's layout

   ========================================= ============ ========
   Figure                                    Run 54       Limit
   ========================================= ============ ========
   islands, spare cells                      155, 1,860   --
   incomplete islands                        0            0
   worst reach                               236.9 um     250 um
   design cells out of reach                 0            0
   spare inputs not on the island's tie net  0            0
   spare pins on design nets                 0            0
   spare outputs connected                   0            0
   registers outside the chains, unnamed     0            0
   tie net half perimeter, median and widest 34.3, 120.6  --
   ========================================= ============ ========

``make spare-check-bad`` damages a copy of the DEF with
``tests/layout_bad/spare_damage.py``: island 000 loses a NAND2, the first
flop of island 001 loses the prefix, an inverter input of island 002 moves
to a design net, and the islands in the die's southwest corner (003, 024
and 027 in run 54) are removed. On run 54's layout it read 2 incomplete
islands, 166 design cells out of reach (worst 553.5 um), 1 untied input,
23 spare pins on design nets (the renamed flop counts as a design cell on
its island's tie net) and 1 unnamed register, and the target passed.

``make lane-timing`` runs the unit bench of the shot timestamp's cycle and
the words written after a lane clock restart, and ``make lane-timing-bad``
gives it a detector that stamps the shot in the pop cycle and a lane
without its write stage. Both copies failed the bench by its own message.
