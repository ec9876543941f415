..
   -------------------------------------------------------------------------
   release_1_5.rst : layout of release 1.5 (runs 61 to 85)
   -------------------------------------------------------------------------

===================================
Layout of Release 1.5 (Runs 61-85)
===================================

1. Change
=========

Release 1.5 is a new layout of new RTL. At one to three engines a window
cut by its record's end still delayed the next record's windows in release
1.4: its missing groups were written as ``BASELINE`` words only once the
next record's alignment words were popped, up to 24 write cycles ahead of
that record's first window, and a second window 36 cycles after the first
was refused. The detector now closes a cut window with an end flag and the
engine reads the slot's later words as ``BASELINE`` (specification, section
5.2). The new bench segment (``single_engine_cut``) loses 17 of 54 second
windows and 2 of 198 other windows on release 1.4 and none on release 1.5.

Release 1.4 covered 56.70% of the L against the 56% at which the outline
was frozen. Release 1.5 takes most of the area back: the point queue's 8
entries, the detector's 32 group registers and its window information
load through clock gates, with plain scan flops in place of enable scan
flops (about 30,600 um2), the ECO stage's area round adds the resizer's
power recovery, and the tree stage's hold margin is 0.05 ns in place of
0.15 ns. Run 80, the layout that release 1.5 first shipped, still covered 56.04%, its core
tree missed its insertion and skew limits at ss, and its sign-off run
failed on 8 pins of the scan trees (section 5). Run 90, the release
layout, meets all three (section 6).

2. Area Trials (Runs 61 to 67)
==============================

The placed area of release 1.4 came mostly from its repairs. Of its 2.05
mm2 of standard cells 0.29 mm2 were buffers that timing-driven global
placement had added (47,262 cells named ``rebuffer*``), 0.049 mm2 the
scan-enable tree and 0.62 mm2 in all went onto the synthesized netlist
between synthesis and the routed layout. Placement and repair settings were
tried on release 1.4's netlist first, each through global or detailed
route.

.. table:: Placement trials on release 1.4's netlist

   ===== =========================================== ========================================
   Run   Setting                                     Result
   ===== =========================================== ========================================
   61    area price of the period 0.3                same placement as run 60; 56.94% routed
   64    area price of the period 0                  about the same placement; 56.84% routed
   62    slack beyond the target given to area       56.68% routed, setup +0.123 ns at global
                                                     route
   63    no timing-driven placement                  tree stage added 37,442 buffers and left
                                                     -1.189 ns on reset recovery paths
   65    placement's own repairs dropped             191,138 cells placed, 20,322 buffers at
                                                     the tree stage, 56.68% at global route
   66    only the later placement repair kept        141,645 tracks over at global route,
                                                     -7.758 ns
   67    runs 62 and 65 together                     tree stage added 58,371 buffers, -3.646 ns
   ===== =========================================== ========================================

Run 62's setting went into run 68, the first layout of release 1.5.

3. Clock Trees (Runs 68 to 75)
==============================

Run 68 built the whole layout with run 62's setting, the new clock gates
and the ECO stage's recovery. It reached 56.01% of the L with the spare
islands, but its core tree read 4.771 ns of insertion and 1.556 ns of skew
at ss::

    core_clk    30454 sinks  insertion 4.771  skew 1.556
      latest    4.771  u_scan_lockup_3_6/GATE_N
      earliest  3.215  u_fit_engine[2].u_engine.fine_best[4]$_DFFE_PP_/CLK

The ECO stage's latch rule of run 45 had put a clock delay cell on a lockup
latch leaf that was already late, and the resizer's setup repair and
recovery had resized clock buffers. Before the ECO stage the tree read
4.567 ns and 0.868 ns, latest behind engine 2's template clock gate and
earliest behind its window store gates. The ECO stage now holds every
clock cell through its repairs and applies the latch rule only where the
leaf stays 0.8 ns under the latest register.

Clock gates on each template word (runs 69 to 74) would have saved 0.62%
of the L more, but the tree builder hung the 576 small gates on leaves like
registers and gave each a buffer below it, so their registers came 0.63 ns
late (run 69: 4.395 ns, 0.895 ns). The builder's own balancing after the
tree found nothing to change (run 70). Taking the small gates one level up
put up to 66 gates on one net (run 71: 4.944 ns), removing the buffers
below them left their registers early from 3.47 ns (run 72: 0.921 ns), and
neither gate cloning (run 73) nor a stronger gate cell (run 74) changed the
tree. The template words stay on their engine's one gate.

Run 75 placed run 68's netlist without run 62's setting. Its core tree read
4.359 ns and 0.740 ns at ss on the routed layout, with one gate of the
point queue 0.19 ns earlier than every other register. The ECO stage now
puts a clock buffer ahead of a gate whose registers all arrive more than
0.62 ns before the latest register. Run 76 tried the flow's own power
recovery at the route stage and stopped, since it reports power with
several scenes loaded::

    [ERROR STA-0103] there are several scenes: name one with -scene.

4. First Release Layout (Run 77)
================================

Run 77 is ``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a clean clone.
At commit cbebe5b it built the layout of release 1.5 from synthesis to the
spare islands and the hand-off views, and it was stopped when sign-off's
first check failed on the committed views, which were still release 1.4's::

    FAIL  rebuilt      0 of 10 items passed, 1 s
            fail handoff/waxwing.lef: differs from build/handoff/waxwing.lef

The views were committed (d548bde), and a CI rehearsal then showed that
the lane timing bench no longer built, since its script left out the
detector's clock gate wrapper (602a81e). ``make signoff`` then ran at
602a81e, rebuilt none of the layout's stages, and ran the whole sign-off
run and every own check. Its ECO stage delayed the gate of point queue
entry 5 and no
latch leaf, and its recovery took the repair buffers from 0.287 to 0.258
mm2 and the scan-enable tree from 0.050 to 0.038 mm2. The figures of
release 1.4 and of run 77 are listed below. Timing and slew are the spare
stage's on its extraction with sign-off's rules, and the clock,
utilization and spare figures are the own checks'.

.. table:: Release 1.4 and run 77

   ==================================== ================ ================
   Figure                               Run 60           Run 77
   ==================================== ================ ================
   setup, func, ss (ns)                 +0.070           +0.083
   hold, worst scene (ns)               +0.106           +0.059
   pins over the slew limit             0                0
   core_clk insertion, skew, ss (ns)    4.497, 0.675     4.346, 0.622
   core_clk insertion, skew, ff (ns)    1.699, 0.270     1.640, 0.236
   lane trees, worst insertion, ss (ns) 1.731            1.771
   core_clk sinks, clock gates          30,442, 16       30,454, 56
   hold buffers, tree and route stages  3,073            2,802
   utilization over the L               56.70%           55.96%
   spare islands, cells                 168, 2,016       167, 2,004
   worst spare reach (um)               238.9            240.0
   synthesized cells, registers         115,893, 32,478  115,360, 32,490
   ==================================== ================ ================

Its sign-off run failed on two checks, and its own checks stopped on a
full disk::

    ERROR rtl          0 of 1 items passed, 465 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    FAIL  electrical   13 of 19 items passed, 1599 s
            fail slew/func/ss_100C_1v60: 284 pins over; worst load_slew90257/A 4.048 ns (at most 0.5)
    SIGNOFF FAIL waxwing (not signed off): 28 passed; failed: rtl, electrical

The point queue's entries and the detector's group registers had been
written element by element from their own gated clocks, which the rtl
check's reader turned into two multi-clock memories that it cannot model.
Each is now a register of its own in its generate block. The slew misses
lay on the scan enable tree, which the resizer's recovery had shrunk from
0.050 to 0.038 mm2: scan_en is a constant in both modes' timing, so the
recovery saw no slew there, and neither did the ECO stage's own check. The
tree is now held through the recovery. That gives back 0.12% of the L, so
the detector's window information and the entries' ``BASELINE`` and marks
load on gated clocks too (616 enable scan flops), the recovery keeps
0.05 ns of setup, the repairs' own margin, and the tree stage's hold margin
is 0.05 ns.

5. Release Layout (Runs 78 to 81)
=================================

Run 78 tried the resizer's recovery on the route stage's estimates, with
the clock and scan enable trees held. It changed no cell, since the route
stage's setup repair leaves the worst paths short of the target on its
estimates (-0.243 ns, 10 ends), and the ECO stage repairs them on the
extraction. Run 79 built run 77's netlist with the ECO stage's new rules
and the lower hold margin: 56.38% of the L after the flow against 56.60%,
and 55.78% after the ECO stage. Its spare stage stopped on a full disk.

Run 80 is the release layout, built in a clean clone at commit 0a007a5
(``make spares``, ``make views``), whose views were then committed
(5cbded8). A CI rehearsal at 0a007a5 failed ``make scan-shift-bad``: on
this layout the held reset bypass leaves its reset net unknown over the
whole shift, which the reset watch reported but the target did not count
(commit 9ef92d5). ``make signoff SIGNOFF_FLAGS="--record -j 8"`` then ran
at 9ef92d5 and rebuilt no layout stage. Its ECO stage delayed 17 clock
gates, 15 in its first round and 2 in its third, and its tree stage and
route stage took 4,615 hold buffers.

The new netlist placed differently, and the core tree came out late. Its
latest registers, template taps of engine 3, hang below trunk stages of
0.55 to 0.63 ns each. Run 81, run 77's netlist with only the memories
mended, read 4.610 ns before its ECO stage and 56.13% after it. Neither
is within both limits, so run 80 is the release layout, and
``signoff/pending`` lists its utilization and its core tree.

.. table:: Run 77 and run 80

   ==================================== ================ ================
   Figure                               Run 77           Run 80
   ==================================== ================ ================
   setup, func, ss (ns)                 +0.083 e         +0.064 e
   hold, worst scene (ns)               +0.059 e         +0.055 e
   core_clk insertion, skew, ss (ns)    4.346, 0.622     4.536, 0.832
   core_clk insertion, skew, ff (ns)    1.640, 0.236     1.688, 0.298
   core_clk sinks, clock gates          30,454, 56       30,454, 68
   utilization after the ECO stage      55.74%           55.82%
   utilization with the spares          55.96%           56.04%
   spare islands, cells                 167, 2,004       164, 1,968
   worst spare reach (um)               240.0            238.0
   synthesized cells, registers         115,360, 32,490  116,459, 32,490
   ==================================== ================ ================

Timing marked e is the spare stage's on its extraction with sign-off's
rules.

Sign-off's lines::

    PASS  rtl          7 of 7 items passed, 2169 s
    FAIL  electrical   17 of 19 items passed, 1745 s
            fail slew/func/ss_100C_1v60: 8 pins over; worst load_slew84197/A 0.6735 ns (at most 0.5)
    PASS  drc          3 of 3 items passed, 3473 s
    figures: ... power_mw=305.72 period_ns=10 setup_slack_ns=0.064769 hold_slack_ns=0.055163
    SIGNOFF FAIL waxwing (not signed off): 29 passed; failed: electrical

Two of the 8 pins lie on the scan enable tree, behind ``input243``
through about 40 buffers and inverters, and six on the scan mode tree:
three buffers that the ECO stage added and the select pins of the reset
bypass muxes that they drive (up to 0.649 ns). The ECO stage's own check
read no pin over, since scan_en and scan_mode are constants in both
modes' timing. The scan enable tree was held through the recovery, the
scan mode tree was not, and where the slow edges arose was not traced
further. A repair of both trees with the signals left free is the fix; it
was not laid out.
``signoff/pending`` lists the slew misses, utilization and the core tree.
Every own check passed and refused its bad input, the clock and
utilization checks by their pending rows (4.536/0.832 ns and 56.04%), and
``make signoff`` exited with 1 after 1 h 28 min, for sign-off's failure.
The equivalence proof of the final netlist passed, the scan shift ran 8
chains over 12,325 cycles, and the spare check read 164 islands within
238.0 um of every design cell.

6. Closure (Runs 82 to 85)
==========================

Run 80 left three items open: 8 pins of the scan trees over the slew
limit, utilization at 56.04% and the core tree at ss. Each was traced on
run 80's layout before the next run.

Scan trees. ``scan_en`` and ``scan_mode`` are constants in both modes'
timing, so the ECO stage's repairs and its own slew check saw no slew on
their buffer trees, and the recovery held only the scan enable tree. The
ECO stage now lifts the case analysis of both ports for a repair of their
trees and holds both trees through the recovery. That repair took five
layouts to settle, since each of the third round's repairs is judged on
estimates alone, and no later extraction reads it:

- Run 84 repaired the trees at a 10% margin. Sign-off's subset read 4
  pins over, 0.52 to 0.559 ns at ss, on two select nets of reset bypass
  muxes, where the third round had put a ``buf_1`` beside a ``buf_4`` to
  drive 129 um.
- Run 85, at a 30% margin, read the same select net at 0.531 ns.
- Run 86 barred the size-1 cells from that repair. Its wider margin then
  reached the whole design, 3,032 nets after the recovery, and the ECO
  stage ended 0.80 ns short of setup at 4 ends, so the run was stopped.
- Run 87 held every other net through the repair. The select net still
  had its ``buf_1``, since barring the cells did not take (0.56 ns), and
  the main repair's third round had put a ``buf_6`` at the head of a new
  net of 642 um span routed over 774 um through the crowded strip below
  the notch (0.54 ns).
- Run 88 repairs slew to 80% of the limit everywhere and takes a size-1
  driver of the trees that spans over 50 um to size 4. Its third round
  still put a ``buf_8`` at the head of a scan enable net of 686 um span,
  routed over 960 um through the same strip (0.54 ns).

- Run 89 repaired the trees in the first two rounds only, and its last
  round only stepped up the size of a tree driver whose net read over 0.45
  ns on the extraction, which foretells an unchanged net's slew. None did,
  but the third round's main repair, which was thought blind to these
  constant nets, put the ``buf_1`` on the same select net again (0.54 ns).

The repairs judge a net that they have just made without its wire, so a
``buf_1`` there looked fast. Run 90 keeps run 89's rounds and takes every
size-1 driver of the trees whose net spans over 50 um to size 4 at the end
of each round, by geometry alone.

Core tree. The core clock mux, a ``mux2_2``, took 0.52 ns at ss, and its
0.37 ns edge slowed the root inverter and the levels below it. With the
mux replaced in the timer on run 80's extraction every core sink arrived
0.15 ns earlier with ``mux2_4`` and 0.25 ns earlier with ``mux2_8``, so the
flow now gives the core mux ``mux2_8`` before the tree is built. The
latest registers, 7 leaves at 4.52 to 4.54 ns, all hang below one trunk
buffer that drives 8 leaves through a 0.56 ns stage. Splitting it between
two buffers gained only 0.053 ns on the estimates and was not carried. The
skew was set by early leaves instead: one SRAM's leaf at 3.703 ns and a
leaf of 24 registers at 3.765 ns, where the bulk of the registers lies
between 3.85 and 4.35 ns. The ECO stage now gives a leaf whose earliest
sink arrives more than 0.62 ns before the latest register a delay cell
ahead of its input (specification, section 9.4). Its first round on run
80's layout delayed 59 leaves, by 0.21 ns with ``clkbuf_2``, and the SRAM's
leaf with ``clkbuf_1``.

Area. The flow's repairs after the tree and at the global route sized and
buffered far past what their failing ends needed. In run 80 the repair
after the tree resized 41,847 cells (+0.9%) for 33 failing ends, the route
stage's resized 9,660 (+0.4%) for 6 failing ends, and the route stage's
hold repair met its 0.05 ns margin with 1,054 buffers and then went on to
3,886, padding ends that already met it. Run 82 limited the repair after
the tree to the failing paths: it took its own changes back and left
-0.926 ns, and the route stage's repair then resized 16,670 cells, added
4,241 buffers (+0.5%) and still missed by 0.040 ns, so it was stopped.
Run 84 leaves the global route's estimates unrepaired, since the ECO stage
repairs slew, setup and hold on the extraction, and stops every hold
repair at its margin.

Run 83 carries the mux, the leaf delays and the scan tree repair, run 84
adds the repair settings, and run 90 the scan tree rules above. Their
figures are listed below against run 80.

.. table:: Runs 80, 83, 84 and 90

   ==================================== ============ ============ ============ ============
   Figure                               Run 80       Run 83       Run 84       Run 90
   ==================================== ============ ============ ============ ============
   setup, func, ss (ns)                 +0.064 e     +0.063 e     +0.055 s     +0.053 s
   hold, worst scene (ns)               +0.055 e     +0.052 e     +0.051 s     +0.052 s
   core_clk insertion, skew, ss (ns)    4.536, 0.832 4.404, 0.591 4.387, 0.640 4.381, 0.590
   core_clk insertion, skew, ff (ns)    1.688, 0.298 1.656, 0.233 1.651, 0.232 1.649, 0.235
   clock gates, leaves delayed          17, 0        22, 176      18, 168      18, 163
   hold cells after the ECO stage       4,814        4,835        642          642
   spare islands                        164          163          159          161
   utilization with the spares          56.04%       56.05%       55.81%       55.82%
   ==================================== ============ ============ ============ ============

Timing marked e is the spare stage's on its extraction with sign-off's
rules, and s is sign-off's own. Run 84's slack and electrical checks read
the slew misses above and no other fault. Run 90 counts 163 delay cells
for 164 delays, since a later round stepped up one leaf's cell in place of
adding one.

Run 90 is the release layout. Its flow stages were built in the clean
clone of runs 85 to 89, and ``make spares`` and ``make views`` built its
ECO and spare stages and views at commit 92f3cd5; the views were committed
(dce2fb6). A first ``make signoff`` at 6493dda was stopped after
sign-off's electrical check had failed only on the stale slew row of
``signoff/pending``, under which nothing failed any more. With the three
rows removed, ``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran at
734b253 and rebuilt no layout stage. Sign-off's lines::

    PASS  electrical   19 of 19 items passed, 1365 s
    PASS  slack        42 of 42 items passed, 1373 s
    PASS  drc          3 of 3 items passed, 3146 s
    figures: ... power_mw=305.65 period_ns=10 setup_slack_ns=0.052758 hold_slack_ns=0.051737
    SIGNOFF PASS waxwing: 30 passed; not applicable: frozen, levels, faults, record

Every own check passed and refused its bad input: the routed layout
against the floorplan (22 of 22 items), the clock trees (``core_clk`` at
ss 4.381 ns and 0.590 ns), the Gray buses (widest spread 0.413 ns, latest
launch 1.386 ns), utilization (55.82%), the spare islands (161, reach
239.0 um), the scan shift (8 chains over 12,325 cycles), the four-state
run, the equivalence proof of the final netlist, the views check, and the
unit, lane timing and single-engine benches. ``make signoff`` exited with
0 after 1 h 20 min, and release 1.5 is signed off by run 90.
``signoff/pending`` is empty. Sign-off's clock-pin slew at tt read 149.9
ps against its 150 ps limit (run 80: 138 ps), which was not traced.
