..
   -------------------------------------------------------------------------
   final_layout.rst : the layout at the freeze outline (runs 12 to 21)
   -------------------------------------------------------------------------

============================
Layout at the Freeze Outline
============================

1. Outline
==========

Run 11's routed layout of the frozen RTL measured 5.107 mm2 of cells, taps
and macros, 64.4% of the trial L. The outline derived from it at 56% is a
box of 4,278.0 x 2,850.6 um (specification, section 9.1). Run 12 took the
flow of run 11 to that outline unchanged and routed with no violation.

2. Runs
=======

Each run below added the change named to the one before it. Runs 12 to 15,
17 and 18 were built in trial folders; runs 16 and 21 in the project's build
folder on 8 threads. Global-route overflow is given as the worst share of a
gcell's tracks that the route asked for where the flow stopped.

.. table:: Runs at the freeze outline

   ===== ================================================= =================== ===========================
   Run   Change                                            Result              Cause found
   ===== ================================================= =================== ===========================
   12    the freeze outline                                routed, 0           --
   13    wire RC fitted to sign-off's extraction           global route, 958%  more repair buffers, which
                                                                               the exclusive fences pushed
                                                                               into the macro channels
   14    sign-off fixes, a channel's width below the notch global route, 939%  the same, at the bottom of
                                                                               the channel between record
                                                                               banks 2 and 3
   15    fences inclusive from the clock tree on           routed, 0           --
   16    run 15 in the build folder                        routed, 0, whole    engine 2's clock leaves
                                                           sign-off run        legalized 250 um from their
                                                                               registers
   17    engine fences at 55%                              global route        overflow after repair
   18    engine fences at 50%                              routed, 0           read registers 700 um from
                                                                               record bank 3's pins
   19    run 18 in the build folder                        stopped             superseded by run 20
   20    read registers at their pins, one test-clock      global route        overflow after repair,
         delay cell, no hold padding from ``scan_en``                          3,442 tracks
   21    read registers found through buffers, global      routed, 0           --
         routes accepted with overflow
   22    run 21 rebuilt in the build folder after a change routed, 0           --
         of the tools' make include (stages one at a time)
   ===== ================================================= =================== ===========================

Run 16 had the first whole sign-off run at this outline. DRC, LVS, routing,
antennas, the grid, power and IR drop passed (0.81% of drop, 14.7 mV at
335 mW, fed at the 208 strap ends of each rail with the feed points of
commit 7615d2a), and so did the bench on both netlists, equivalence,
crossings and structure. It failed setup by 2.55 ns and hold in func by
0.87 ns at ss, and its clock slew reached 1.46 ns at tt: engine 2's clock
leaves had been legalized into the channel between record banks 2 and 3,
with a 2,830 um leaf net 250 um from its registers, because the engines'
fences at 65% had no room left for the buffers that come after placement.

3. Run 22
=========

Run 22 is the flow of the landing, built in the project's build folder on 8
threads. Its slack from ``make layout-signoff`` is listed below, with the
own checks of run 21, whose layout it repeats with the same cells.

.. code-block:: text

   FAIL  slack        42 of 48 items passed, 1015 s
         fail setup/func/ss_100C_1v60: -2.0111 ns ... u_echo_detect.g_bank[3].slots_used[0]
              to u_echo_detect.g_bank[3].slots_used[4]; 107 of 77930 endpoints miss
         fail removal/shift/ss_100C_1v60: -0.63944 ns ... lane_rst_n0 to
              u_lane_rx[0].u_rx.u_lane_reset_sync.first_stage
         fail hold/shift/ff_n40C_1v95: -0.10073 ns ... 17 of 77928 endpoints miss

.. table:: Run 16 against run 22

   ================================= ===================== =====================
   Figure                            Run 16                Run 22 (21)
   ================================= ===================== =====================
   setup, func, ss                   -2.546 ns, 100 ends   -2.011 ns, 107 ends
   hold, func, worst corner          -0.870 ns             +0.143 ns
   hold, shift, worst corner         -2.508 ns             -0.103 ns
   removal, shift, ss                -2.067 ns             -0.639 ns
   core insertion, skew at ss        5.795 ns, 2.239 ns    4.885 ns, 1.170 ns
   utilization over the L            56.72%                56.79%
   router violations                 0                     0
   ================================= ===================== =====================

The hold misses in func are gone, and shift is within 0.64 ns. Setup in
func still misses at 107 endpoints, led by the echo detector's slot
counter of record bank 3, whose count feeds a compare on the far side of
the south leg. The core tree stays 0.4 ns too deep and 0.5 ns too skewed at
ss. Clock slew, electrical limits, DRC, LVS and IR drop were not run on run
22; the whole sign-off run of run 16 is the latest for them. Each open item
stands in ``signoff/pending``.
