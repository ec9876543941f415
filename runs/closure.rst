..
   -------------------------------------------------------------------------
   closure.rst : closure at the freeze outline (runs 23 and on)
   -------------------------------------------------------------------------

=============================
Closure at the Freeze Outline
=============================

1. Starting Point
=================

Run 22, the landing of the first full pass, was routed and streamed at the
freeze outline with DRC 0, LVS clean and an IR drop of 0.81%. Its sign-off
subset missed setup in mode func by 2.011 ns (107 endpoints, the echo
detector's bank 3 slot counter and engine 0's operands), hold in mode shift
by 0.103 ns and removal in mode shift by 0.639 ns. Its core clock tree
measured 4.885 ns of insertion and 1.170 ns of skew at ss (run 21), and the
cells filled 56.79% of the L. The runs below work through these classes at
their causes. Every run is a full build on the Makefile's flow, in a trial
folder of its own, and every figure is sign-off's (``signoff run --only``
on the run's DEF) unless it says otherwise.

2. Placement as Planned
=======================

The layout picture of run 22 showed engines 0 and 1 without a region,
engine 1's registers at the south edge between line buffers 1 and 2, the
detector under record banks 0 and 1 and most of the west leg's north half
empty. Run 23 gives every unit a fence along the data flow (specification,
section 9.3) and brings ``core_clk`` and ``test_clk`` to the inner corner
with the five clock muxes beside them.

Run 23's final congestion report listed 1,010 tracks of overflow, 622 of
them below and between record banks 0 and 1 (x 1,250 to 1,500 um, y 2,250
to 2,750 um). The detector's writes reach those banks' write pins on their
north side, 40 um from the outline, and the channel between the banks then
lay over engine 1's fence, so the write nets crossed the engine's wiring to
reach it. Run 24 ends banks 0 and 1 140 um short of the notch, so that the
channel lies over the gap between the two engines' fences. Its report
listed 475 tracks, none of them there. (The commit of this change quotes
2,828 tracks for run 23, a figure from an earlier round of the same
route.)

Run 23 also missed recovery in mode func by 2.30 ns from engine 3's reset
release register, which had no fence and stood far from the engine. From
run 24 on each release register joins its unit's fence.

3. Clock Trees
==============

``make clock-trial`` on the placed databases (runs/clock_trees.rst,
section 4) found the corner entry no shallower than run 22's on its own.
The routed trees of runs 23 to 25 then reached 6.9 to 8.7 ns at ss. The
latest sinks stood behind the engines' window-store clock gates, whose
gated trees the builder had partly placed in the 60 um channel between
record banks 2 and 3. From there their nets ran to the engine and back:

.. code-block:: text

   run 25  clknet_leaf_2120__000769_  span 860 x 140 um, routed 2.9 mm (met3 1.67, met2 0.81, met4 0.42)
   run 24  _000781_ (gate output)     2 pins 400 um apart, 481 fF of wire, 0.78 ns of slew at ss

Run 27 cuts the rows 30 um clear of each macro's sides, so the channels
between macros that stand side by side hold no cell, and the tree's
buffers stand with their sinks. The core tree fell from 7.18 to 4.87 ns of
insertion at ss and from 3.46 to 1.69 ns of skew, and the fast corner
passes both limits. The remaining skew is the tree builder's own, spent on
timing: the latest sinks are the motion compensator's and the angle
merge's registers, and the earliest engine 3's result registers, the ends
of the worst paths.

.. table:: Core tree on the routed layout (``make clock-check``)

   ===== ====================================== ============== ========== ============== ==========
   Run   Change                                 ss insertion   ss skew    ff insertion   ff skew
   ===== ====================================== ============== ========== ============== ==========
   21    landing flow                           4.885          1.170      1.818          0.446
   23    fences, clocks at the corner           8.666          5.002      3.052          1.728
   24    bank channel over the fence gap        6.861          3.163      2.422          1.093
   25    core mux at its sinks' minimax point   7.178          3.462      --             --
   27    no cells in the side channels          4.870          1.694      1.727          0.571
   ===== ====================================== ============== ========== ============== ==========

4. Mode Shift
=============

Mode shift's removal misses came from ``lane_rst_nN`` into the lane reset
synchronizers, which pass their reset port while ``scan_mode`` is high. No
shift ever toggles a reset, and the interface now says so (section 7), so
the shift constraints hold every reset high by case analysis, and from run
23 on no removal item is left in that mode.

Its hold misses are lane write-pointer Gray bits into the core
synchronizers, which mode shift times as one clock. The test clock now
reaches all five muxes from its port buffer, and the delay chain ahead of
the lane muxes is chosen from the difference of the built trees at both
corners (``flow/test_clock_delay.tcl``). Run 25's chain of three cells met
its aim within 0.07 ns at ss and 0.13 ns at ff, and its sign-off run had no
hold miss in mode shift, against 8 to 56 endpoints in runs 23 and 24.

.. code-block:: text

   run 24  test clock delay: slow aim 2.880 ns, chain of 2 cells gives 2.297 ns
   run 25  test clock delay: slow aim 2.622 ns, chain of 3 cells gives 2.683 ns
           test clock delay: fast aim 1.070 ns, chain of 3 cells gives 0.945 ns

5. Setup
========

The failing endpoints of each run were sorted by their start and end
registers. The classes that decided something are listed below.

.. table:: Setup classes at ss

   ===== ================================================ ========== =========== ====================================
   Run   Class                                            Endpoints  Worst (ns)  Cause and fix
   ===== ================================================ ========== =========== ====================================
   23    engine 3 results into the collector              many       -3.26       wire across the congested south leg;
                                                                                 fixed with the congestion (run 24)
   24    register bank's template registers into the      200        -4.13       a die-wide broadcast into every
         taps of engine 3                                                        tap's decode: each engine now
                                                                                 registers the write first (RTL)
   24    engine 3 window store into its correlator        228        -1.33       launched on the late gated tree;
                                                                                 fixed with the channels (run 27)
   24    operands into correlators, engines 0 to 2        96         -0.73       logic depth and fanout; ECO stage
   ===== ================================================ ========== =========== ====================================

The template registers' path needed an RTL change, with its reason from
run 24's report: every engine registers the template write before its tap
decode, and takes it in the same cycle as the others, one cycle later. The
bench's twelve runs and line and branch coverage pass unchanged.

In the flow's own timing ``scan_en`` was left free, and with the core
clock's 5 ns input delay 6,002 of its scan-enable pins missed by up to
4.5 ns after the tree (run 24's repair log). From run 26 on the flow
times no path from it and only builds its tree for slew and load; sign-off
holds it by case analysis in both modes.

6. ECO Stage and the Final Layout
=================================

Run 28 bounds the core tree's skew at 0.5 ns in the tree builder and keeps
setup repair off the tree. On run 27's placement its routed core skew at
ss fell from 1.694 to 0.871 ns, setup still met (+0.171 ns at ss), and the
port-register skew passed (0.353 ns against 0.5 ns). A bound on the
leaves' slew (run 30) made the tree deeper, with 533 ps at a register by
the builder's own report, and was dropped.

Run 31 is the landing's layout, built from a clean build folder with the
committed flow: run 28's flow and then the ECO stage (``flow/eco.tcl``,
two rounds on extracted parasitics, the second with area recovery), whose
layout is the final one. The ECO's own figures, from OpenRCX extraction as
sign-off extracts, are listed below.

.. code-block:: text

   before:     func_ss setup 0.170   shift_ff hold -0.088 (13 ends)   slew 28 pins
   recovered:  func_ss setup 0.004   shift_ff hold  0.084             slew 34 pins
   router violations after the ECO: 0 (both rounds)
   area recovery: 29958 cells one drive strength down; check 1 restored 2985 cells

.. table:: Run 31 by the project's own checks

   ================================ ============ ====================================
   Check                            Limit        Run 31
   ================================ ============ ====================================
   utilization over the L           56%          55.90% (``make utilization``)
   equivalence with the RTL         proved       equivalent (``make equivalence``)
   ================================ ============ ====================================

7. Setup After the Recovery, and the Clock Leaves
=================================================

Run 31's recovery stopped at +0.004 ns at ss by its own estimate, which
sign-off read as -0.010 ns. The recovery now counts an end against it when
the end falls below the repair's 0.05 ns setup margin, or below its own
slack before the recovery, and restores the cells on its worst path. The
second ECO round was tried on run 31's first round with each rule, and
each trial was extracted as sign-off extracts.

.. table:: ECO recovery trials on run 31's first round (extracted)

   ======= ================================================ ============ ============== ===========
   Trial   Recovery                                         Setup at ss  Slew over 0.5  Utilization
   ======= ================================================ ============ ============== ===========
   run 31  ends that fail                                   -0.010       37             55.90%
   A       ends below the margin                            +0.040       33             55.90%
   F       A, no size 0, no net over 100 um                 +0.029       27             56.06%
   G       A, no size 0                                     +0.032       40             55.89%
   ======= ================================================ ============ ============== ===========

Trial A is run 32, which a clean build of the same commit repeated to the
figure. The 100 um rule of trial F cost 0.16 points of utilization and was
dropped. Rule G removed the o21ai_0 gates that the recovery had left ahead
of an xor's input at 0.60 to 0.67 ns, and the repair after the recovery now
keeps a 20% slew margin for the nets that extraction read at 0.50 to 0.53
ns.

The clock pins at tt had been slow because the tree builder keeps its
buffers out of the fences (runs/clock_trees.rst, section 5). Run 33 moves
each leaf buffer whose registers lie in one fence into that fence, beside
its registers, and legalizes it with every other cell locked. Run 34 does
the same level by level up the tree, and carries recovery rule G.
Run 35 is run 34's commit built from a clean checkout, and it repeats run
34's figures exactly.

.. table:: Clock leaves in the fences (ECO stage's extraction and ``make clock-check``)

   ====== ============================ ========== ============== ============ ============== =========== ===========
   Run    Clock buffers                Setup, ss  Clock pins     Slew over    Core tree, ss  Hold        Utilization
                                                  over 150 ps    0.5 ns
                                                  at tt
   ====== ============================ ========== ============== ============ ============== =========== ===========
   32     as the builder placed them   +0.040     3,653          33           4.885, 0.869   met         55.90%
   33     leaves into their fences     +0.064     5              213          4.966, 0.972   met         55.84%
   34, 35 every level into its fence   +0.024     5              129          5.006, 0.979   met         55.87%
   ====== ============================ ========== ============== ============ ============== =========== ===========

Run 32 shares run 31's tree, and its clock figures are run 31's. The
clock-pin counts are those of a timing session with a 150 ps bound on
the clock paths at tt, which counts register, clock-gate and SRAM clock
pins. Moving the leaves cleared 3,648 of those pins. The five left are
three clock gates' CLK pins (engine 0's peak gate at 0.24 ns, the template
gates of engines 1 and 2) and the clk0 pins of encoder histories 0 and 3,
whose nets come from tree levels that span more than one fence or none.
The slew limit at ss moved up the tree with the buffers: in run 35 the
pins over 0.5 ns are the nets from the template clock gates and two lane
clock muxes to their trees' first buffers, now inside the fences (up to
0.76 ns), and the inputs of leaf buffers whose drivers stayed outside. The
core tree at ss grew by 0.12 ns of insertion and 0.11 ns of skew. Run 35
is the landing's layout.

8. Run 35's Whole Run
=====================

Run 35 went through ``make signoff`` from a clean checkout of commit
ddbfce5: the build, the hand-off views, the whole sign-off run with
``--record`` and every own check with its bad input. Its figures are in
``runs/signoff.csv``. The verdict was SIGNOFF FAIL, and the failure was
the pending row for clock-pin slew, under which nothing failed: sign-off
measured 127 ps at the clock pins at tt, against its 150 ps bar. Its
figure leaves out the clock gates' and SRAMs' pins among the five of
section 7. The row was removed. The slew limit at ss stayed open, with 113 pins
in each mode, worst 0.758 ns at the input of engine 3's template tree
root. Every other sign-off check passed, DRC with 0 violations and LVS
clean among them.

.. table:: Run 35's whole sign-off run (commit ddbfce5)

   ================================ ==================== ===================================
   Figure                           Limit                Run 35
   ================================ ==================== ===================================
   setup, worst mode and corner     0 ns                 +0.024 ns (func, ss)
   hold, worst mode and corner      0 ns                 +0.105 ns
   clock-pin slew at tt             150 ps               127 ps
   pins over the slew limit         none over 0.5 ns     113 at ss in each mode, worst 0.758 ns
   port-register skew               sign-off's bar       0.590 ns, passed
   DRC, LVS, antennas               0, clean, 0          0, clean, passed
   static IR drop, worst rail       3% (54 mV)           0.72% (12.98 mV)
   power at the workload            --                   320.6 mW (macros 119.8, clock 52.7)
   utilization over the L           56%                  55.87% (``make utilization``)
   ================================ ==================== ===================================

The own checks passed except two, which stand in ``signoff/pending``. The
core tree at ss reached 5.006 ns of insertion and 0.979 ns of skew. Lane
3's read-pointer Gray bus reached 1.516 ns of spread at its synchronizer at
ss, against 1.5 ns: its six data paths run 2.50 to 4.02 ns, and the bus
had passed on run 27's layout. Its cause was not traced in this pass. The
scan chains were traced and shifted over 11,989 cycles, the four-state
run passed, and the final netlist was proved equal to the RTL.

``signoff run --release`` then ran on the same build at commit cab725d,
whose pending list no longer held the stale row. Its last lines were:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 1469 s
   PASS  clocks       22 of 22 items passed, 2020 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL waxwing (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, faults

9. Slew at ss, Gray Spread and the Core Tree (runs 36 to 39)
============================================================

Run 35's layout was built again from a clean checkout on this pass's
machine, with the same figures (ECO stage: setup +0.594 ns at ss before the
repairs, 108 pins over the slew limit). Its extraction was read pin by pin
at ss with the func SDC. The pins over 0.5 ns fell into three kinds:

.. code-block:: text

   0.76 ns  clkbuf_0__000785_/A       sdlclkp_4 (engine 3 template gate), 1 load, 669 um
   0.72 ns  clkbuf_0__000782_/A       sdlclkp_4 (engine 0 template gate), 1 load, 650 um
   0.70 ns  clkbuf_0__000787_/A       mux2_2 (lane 1 clock mux), 1 load, 355 um
   0.57 ns  clknet_9_34__f__000769_   clkbuf_8, 13 leaf buffers in several units, 762 um
   0.57 ns  clknet_9_22__f__000769_   clkbuf_8, 17 leaf buffers, 657 um
   0.56 ns  rebuffer3060/Y            inv_1 (inv_2 before the recovery), 236 um routed
   0.53 ns  net52376                  buf_1 (buf_2 before the recovery), 2 loads, 109 um

The first kind is the move of section 7: a tree's first buffer had gone
into the fence with its tree, away from the clock gate or mux that drives
it. The second is the core tree's upper nets that span units, whose
drivers stay outside the fences. The third is the recovery's: both cells
read 0.17 and 0.18 ns before it stepped them down, and the repair after it
read them under the limit on its estimates.

Lane 3's read-pointer Gray bus was traced the same way. Its six bits run
from registers that share one clock arrival (4.38 to 4.39 ns), through two
or three delay cells each, to the synchronizer: 1.5 ns on bit 2
(two clkdlybuf4s50_1), 3.2 ns on bit 4 (one clkdlybuf4s50_1 and two
dlygate4sd3_1). The flow's layout has none of these cells; the ECO stage's
hold repair put them there for mode shift, where one test clock reaches
both sides and the scan flops' D pins keep their hold checks (the
Liberty's check on D has no condition on the scan enable). Mode func
leaves the crossing's hold untimed, and its 8 ns bound left the repair
free to choose any delay.

The fixes, each in a run of its own on the same placement:

- ``flow/clock_buffers.tcl``: a tree's first buffer below a clock gate or
  mux stays beside it, in its group (20 buffers in run 36).
- ``flow/eco.tcl``: a clock buffer or inverter whose net reads over 0.45 ns
  at any scene takes size 16 before the timing repairs (19 in run 36's
  first round). The Gray pointer paths get a 3.0 ns bound in mode func
  during the repairs, so that the hold repair keeps each bit between its
  hold need and the bound; the SDC's 8 ns bound is set again before the
  figures and the written SDCs, and sign-off times the SDC's.
- Run 36 also kept the size of any cell whose output read over 0.2 ns.
  That cost 10,700 fewer downsized cells and 56.06% of the L, over the
  56% limit, and it would not have caught the two cells of the third kind.
  It was dropped. Run 38 tried in its place a rule against steps down to
  size 1 on over 100 um of wire; it read no slew miss, but setup at ss
  fell to +0.004 ns on the extraction. Run 37 instead adds a third ECO
  round, without recovery, from the second round's extraction.
- Run 39 asked the tree builder for a 0.3 ns skew bound in place of 0.5.
  The builder's tree came out the same (4.143 to 4.980 ns, 0.837 ns of skew
  by its own report, which it still takes as passing its bound), and the
  run was stopped in the ECO stage.

.. table:: Slew, Gray spread and clock tree by run (ECO stage's extraction, ``make clock-check``, ``gray-check`` and ``utilization``)

   ====== ========= ========== ========== ============= ==================== ===========
   Run    Slew over Setup, ss  Hold,      Widest Gray   Core tree at ss,     Utilization
          0.5 ns               worst      spread at ss  insertion and skew
   ====== ========= ========== ========== ============= ==================== ===========
   35     108 pins  +0.024     +0.105     1.516         5.006, 0.979         55.87%
   36     0         +0.031     +0.061     0.768         4.781, 0.773         56.06%
   37     0         +0.066     +0.059     0.767         4.778, 0.770         55.85%
   38     0         +0.004     +0.061     --            --                   55.85%
   ====== ========= ========== ========== ============= ==================== ===========

Run 35's row is this pass's rebuild of it; its setup and hold equal run
35's sign-off figures. Run 36's core tree figures are those of the own
checks with the kit's cut resistances, which that check
set from run 37 on (4.770 and 0.765 ns without them). Run 38 ran on 7
threads and stopped at its figures. Sign-off's slack and electrical checks
on run 37 (``signoff run --only slack,electrical``): setup +0.065 ns, hold
+0.059 ns, every electrical item passed, and the one failure was the
pending slew row, under which nothing failed any more; the row was
removed, and so was the Gray bus row.

The core tree kept 0.278 ns of insertion and 0.070 ns of skew over its
limits at ss. Its latest sinks are record bank 1's SRAM clock (a clkbuf_4
leaf of 0.46 ns) and engine 1's template taps, 11 to 14 levels below the
mux; its earliest are encoder history 0's read registers. By the own
check's extraction at ss, 5,097 of the 29,530 sinks arrive after 4.5 ns and
412 more than 0.7 ns after the earliest (4.008 ns). The late sinks lie
under many branches of a tree that is as deep everywhere, so no local
repair of a few branches meets 4.5 ns, and a skew repair alone would leave
the insertion miss standing.

10. Run 40's Whole Run, and Still Open
======================================

Run 40 is run 37's configuration built by ``make signoff`` from a clean
checkout of commit a7a3869: the build, the hand-off views, the whole
sign-off run with ``--record`` and every own check with its bad input.
Its layout is run 37's (the second ECO round wrote the same DEF, to its
hash), and its figures are in ``runs/signoff.csv``. The verdict was
SIGNOFF PASS, with 30 checks passed and frozen, levels, faults and record
not applicable. Its last lines were:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1486 s
   PASS  slack        42 of 42 items passed, 1491 s
   PASS  clocks       22 of 22 items passed, 1991 s
   PASS  ir           2 of 2 items passed, 2029 s
   PASS  lvs          11 of 11 items passed, 2306 s
   PASS  drc          3 of 3 items passed, 3709 s
   SIGNOFF PASS waxwing: 30 passed; not applicable: frozen, levels, faults, record

.. table:: Run 40's whole sign-off run (commit a7a3869) against run 35's

   ================================ ==================== ==================== ====================
   Figure                           Limit                Run 35               Run 40
   ================================ ==================== ==================== ====================
   setup, worst mode and corner     0 ns                 +0.024 ns            +0.065 ns (func, ss)
   hold, worst mode and corner      0 ns                 +0.105 ns            +0.059 ns
   clock-pin slew at tt             150 ps               127 ps               128 ps
   pins over the slew limit         none over 0.5 ns     113 at ss per mode   none (worst 0.442 ns)
   port-register skew, core_clk, ss 0.5 ns               --                   0.374 ns
   DRC, LVS, antennas               0, clean, 0          0, clean, passed     0, clean, passed
   static IR drop, worst rail       3% (54 mV)           0.72% (12.98 mV)     0.72% (13.03 mV)
   power at the workload            --                   320.6 mW             321.5 mW
   utilization over the L           56%                  55.87%               55.85%
   core tree at ss                  4.5 ns, 0.7 ns       5.006, 0.979 ns      4.778, 0.770 ns
   widest Gray spread at ss         1.5 ns               1.516 ns             0.767 ns
   ================================ ==================== ==================== ====================

The last three rows are the own checks' (``make utilization``,
``clock-check`` and ``gray-check``). Every own check then passed and
refused its bad input, the clock check with its pending row: the scan
chains were traced and shifted over 11,989 cycles, the four-state run
found the 4 control outputs known over 442 cycles after reset, the final
netlist was proved equal to the RTL, and the hand-off views passed their
check. ``make signoff`` exited with 0, 1 hour 45 minutes after it started. The core tree's miss is the one item
left in ``signoff/pending``. Section 9 gives its cause and this pass's two
attempts, and ``clock_trees.rst`` the earlier ones. ``signoff run
--release`` was not run on run 40.

11. Release 1.1: the Core Tree Closed (runs 41 to 46)
=====================================================

The core tree's miss was worked at its cause, the number and the delay of
its levels, in ``runs/clock_trees.rst``, sections 6 and 7. The flow now
builds every tree from size-16 clock buffers and inverters with the tree
builder's load ratio of 1.2 and a 0.25 ns bound on the sinks' slew (9 to
11 levels below the core mux in place of 11 to 14). The own clock and Gray
checks read the ECO stage's extraction, which moved run 43's skew over the
limit (0.728 ns), and the ECO stage gives the leaves of the scan lockup
latches a clock delay cell, which brought it to 0.682 ns.

Run 46 is that configuration built by ``make signoff`` from a clean
checkout of commit 65d7120. It was called with ``SIGNOFF_FLAGS="--record
--release"``, and the ``signoff`` command refused the pair:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` therefore exited with 2 after the build, the hand-off
views and the own checks. Every own check passed and refused its bad input
except the two view checks, which read the sign-off run's timing and found
none. The whole sign-off run was then made on the same build with
``--record`` alone, and the two view checks after it. Its last lines:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1293 s
   PASS  clocks       22 of 22 items passed, 1706 s
   PASS  ir           2 of 2 items passed, 2032 s
   PASS  lvs          11 of 11 items passed, 2062 s
   PASS  routing      6 of 6 items passed, 2283 s
   PASS  drc          3 of 3 items passed, 3386 s
   SIGNOFF PASS waxwing: 30 passed; not applicable: frozen, levels, faults, record

The view checks then passed (``HANDOFF-SDC PASS: every mode and corner
within 2.0% of the period``, ``HANDOFF-LIBERTY PASS: every arc within 50 ps
of the port timing``) and refused their bad views.

``signoff run --release`` on the same build then ended ``SIGNOFF PASS waxwing: 31 passed; not applicable: frozen, levels, faults``, with record 16 of 16 against the new ``runs/signoff.csv``.

.. table:: Run 46 against run 40 (whole sign-off runs and own checks)

   ================================ ==================== ==================== ====================
   Figure                           Limit                Run 40               Run 46
   ================================ ==================== ==================== ====================
   setup, worst mode and corner     0 ns                 +0.065 ns            +0.053 ns (func, ss)
   hold, worst mode and corner      0 ns                 +0.059 ns            +0.057 ns (shift, ff)
   clock-pin slew at tt             150 ps               128 ps               127 ps
   worst pin slew                   0.5 ns               0.442 ns             0.421 ns
   port-register skew, core_clk, ss 0.5 ns               0.374 ns             0.238 ns
   DRC, LVS, antennas               0, clean, passed     0, clean, passed     0, clean, passed
   static IR drop, worst rail       3% (54 mV)           0.72% (13.03 mV)     0.72% (12.92 mV)
   power at the workload            --                   321.5 mW             319.0 mW
   utilization over the L           56%                  55.85%               55.68%
   core tree at ss                  4.5 ns, 0.7 ns       4.778, 0.770 ns      4.124, 0.682 ns
   core tree at ff                  4.5 ns, 0.7 ns       1.721, 0.271 ns      1.552, 0.246 ns
   widest Gray spread at ss         1.5 ns               0.767 ns             1.308 ns
   ================================ ==================== ==================== ====================

Run 40's core tree figures are the router's extraction, run 46's the ECO
stage's. The sign-off run's report also carries a clock skew figure of
0.883 ns (run 40: 0.754 ns), which none of its checks holds to a limit.
How it is taken was not traced. The specification's limit, the tree's own
skew at one corner without derates, is held by the own check, and it has
0.018 ns to spare, the least margin of the release.
