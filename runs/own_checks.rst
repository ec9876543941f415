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
extracted with the platform's rules on a routed layout, and estimated on a
placed one. The platform's rules hold one model, so both corners see the same
wires.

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

The sinks of a clock are the clock pins of its flip-flops and latches, both
clock pins of each SRAM, and the clock inputs of the clock gates (any cell
that the Liberty marks as a clock gate). A register behind a clock gate is a
sink at its own pin, with the gate's delay in its latency. A sink's latency
is the late arrival, with the SDC's derates, of the clock's rising edge at its
pin, counted from 0 at the port. Insertion is the largest latency of a clock,
and skew the largest less the smallest. The OCV between early and late
arrivals is not in the skew, because the timing budget counts it apart. The
skew over the sinks without the clock gates is shown as ``leaf_skew_ns``, and
is not judged.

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

2. Runs on the Routed Layout
============================

The checks were run at commit ff069dd on ``5_route.odb`` of run 8, the first
route, made at commit e579fb5 with the stock clock tree. Its wires were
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
set by the 16 clock gates: the stock tree drives their inputs 2.08 to 2.81 ns
after the port at ss, while its 29,401 registers lie between 3.62 and 4.01 ns
and its 24 SRAM pins between 3.61 and 3.93 ns. The planned core trunk must
bring the gates' inputs within 0.7 ns of the leaves, or the specification
must say that gate inputs do not count.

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

3. Bad Inputs
=============

Each check was seen to fail on a bad input made at run time from
``5_route.odb``, listed below. The clock and Gray cases are edited in a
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

4. Unchecked
============

The layout was the stock tree's, not the trunk and lane trees that the
floorplan plans, so these figures show what the checks measure, not the
final result. The extraction used the platform's single rule set, not the
kit's minimum and maximum rules that sign-off takes. An SRAM pin's latency is
taken at the clock's rising edge, although the SRAMs give read data after the
falling edge. No row was added to the pending list for the three misses.
