..
   -------------------------------------------------------------------------
   scan_shift.rst : scan shift run of the routed netlist and its bad input
   -------------------------------------------------------------------------

=====================
Scan Shift Run
=====================

1. Run
======

The routed netlist that ``make final`` leaves in ``build/final/waxwing.v``
holds 166,560 kit cells and 12 SRAM macros, with the eight chains stitched
by ``flow/scan_stitch.tcl`` after global placement. ``make scan-shift`` checks
it in two steps against the chain report that the stitch writes
(``scan_chains.tsv`` in the flow's results).

1. ``tests/scan/trace_chains.py`` follows each chain backwards from every scan
   data input, through the buffers and inverters that the router inserted,
   and walks it from ``scan_in[k]`` to ``scan_out[k]``. The trace does not read
   the report. It then compares members, order and clock domain with the
   report, and traces every clock pin to its clock mux and every reset and
   set pin to the reset ports.
2. ``tests/scan/scan_shift_tb.sv`` shifts all eight chains at once in the
   simulator, with the kit's functional cell models and the SRAM models read
   in place (``-DFUNCTIONAL``, ``-DUNIT_DELAY=``, no specify blocks), in four
   states from an unknown start, on 3 threads. Each chain must deliver its
   input at ``scan_out`` after exactly the number of registers that the
   report lists for it.

The inputs were identified by checksum, because the layout was being rerun
at the time. An earlier route of the same stitch also passed, with other
inversion counts and 869 reset nets in place of 844.

.. code-block:: text

   7d17491d58d4d113c7ed8a1c6d646535  build/final/waxwing.v
   f07c3b37b1a7e65bb00f71bd86cf66c5  scan_chains.tsv

The bench holds the block in mode shift. The inputs are listed below.

.. table:: Inputs in the shift

   =============================== ===============================================================
   Input                           Value
   =============================== ===============================================================
   ``scan_mode``, ``scan_en``      1 from time 0
   ``test_clk``                    40 ns period, rising edges at 20 ns + n x 40 ns
   ``core_clk``, ``lane_clk0-3``   held low
   ``core_rst_n``, ``lane_rst_n*``  held high, so that each reset bypass passes a high level
   ``scan_in[7:0]``                changed at each falling edge of ``test_clk``
   other inputs                    held at 0
   =============================== ===============================================================

Every chain receives the same stream, shown below. ``scan_out`` is sampled
at each falling edge, and bit n must appear after rising edge n + L - 1,
where L is the chain's register count from the report.

.. table:: Stream

   ============== ======== ===================================================================
   Part           Bits     Content
   ============== ======== ===================================================================
   0011           4,001    0011 repeated, the longest chain plus 64 bits
   pseudo-random  4,001    23-bit LFSR (x^23 + x^18 + 1), a different seed on each chain
   flush          3,945    zeros, which bring both patterns out of the longest chain
   ============== ======== ===================================================================

2. Chains
=========

The traced chains are listed below. Each has the same members in the same
order as the report, and every register has the clock domain that the
report gives it. Inversions are counted on the scan path between registers,
and every count is even, so no chain inverts its data.

.. table:: Traced chains

   ====== ========== ======== ============================= ============
   Chain  Registers  Lockups  Registers by domain, in order Inversions
   ====== ========== ======== ============================= ============
   0      3,935      2        core 2,308, lane0 516,        12
                              core 1,111
   1      3,935      2        core 3,091, lane1 516,        36
                              core 328
   2      3,935      2        core 2,399, lane2 516,        46
                              core 1,020
   3      3,935      2        core 195, lane3 516,          12
                              core 3,224
   4      3,935      0        core 3,935                    16
   5      3,935      0        core 3,935                    28
   6      3,935      0        core 3,935                    10
   7      3,937      0        core 3,937                    20
   ====== ========== ======== ============================= ============

Every chain begins and ends on a core register, and none ends on a
synchronizer's first stage. Each lane segment is entered and left through a
``dlxtn`` latch, which is open while its clock is low. The trace found each
latch clocked from the same clock mux, with the same polarity, as the
register before it. The shift found every chain's length equal to its
register count, so the latches add no cycle.

3. Registers Shifted Through
============================

All 31,482 scan registers are chain members, so every pattern passes through
each of them. The registers of the kinds named in the design review are
counted below.

.. table:: Registers by kind

   ====================================== ========
   Kind                                   Count
   ====================================== ========
   ``reset_sync`` first stages            13
   ``reset_sync`` second stages           13
   ``reset_stage`` release registers      16
   ``sync_2ff`` first stages              60
   registers behind a ``clock_gate``      12,212
   ====================================== ========

All 16 clock gates are ``sdlclkp`` cells whose test enable is traced to
``scan_en`` without inversion, and every one of them has chain registers
behind it. The 6,742 reset and set pins sit on 844 nets. Each of those nets
traces back to a raw reset port through one of the 29 bypass muxes, which
are selected by ``scan_mode``, or through one of the 4 AND gates that join
two raw lane and core resets. The bench watched those 844 nets and the
outputs of the bypass muxes and AND gates, 865 nets in all. None changed
during the shift and none was ever low or unknown.

4. Result
=========

The closing lines of ``make scan-shift`` are shown below.

.. code-block:: text

   SCAN-TRACE PASS 8 chains, 0 faults
   chain 7: 3937 cycles, 4001 bits of 0011 and 4001 pseudo-random bits delivered, 0 known bits before the first
   reset nets: all 865 high over the shift, no change
   shift time 477.9 us of simulated time
   SCAN-SHIFT PASS 8 chains over 11947 cycles

No chain output was known before its first bit arrived. The output before
that point is the unknown start state of the registers, so a chain that was
shorter than its count would have shown known bits early.

The bad input is a copy of the netlist that ``tests/scan/swap_neighbours.py``
makes at run time. In the copy, chain 2's registers at positions 1,312 and
1,313 have their scan inputs swapped. The first of the two then reads its
own output and drops out, and the chain is one register short. Both steps
refused it.

.. code-block:: text

   FAIL 1 scan elements are in no chain, e.g. u_fit_engine[2].u_engine.fine_samples[94]$_DFF_P_
   FAIL chain 2 differs from the flow's report at position 1312: ... (3936 traced, 3937 reported)
   SCAN-SHIFT chain 2: 4054 of 8002 bits wrong at 3935 cycles; closest fit 3934 cycles with 0 wrong
   SCAN-SHIFT-BAD PASS the trace and the shift refused the swapped neighbours

The two targets are compared below. The times are wall-clock times on 3
threads. The simulator's peak memory was 0.8 GB.

.. table:: Runs

   ======================== =============================== ========== ===========
   Target                   Result                          Trace (s)  Total (s)
   ======================== =============================== ========== ===========
   ``make scan-shift``      pass, 8 chains, 11,947 cycles   5          25
   ``make scan-shift-bad``  both refused, target passes     5          26
   ======================== =============================== ========== ===========

``make scan-shift-bad`` passes only when the trace and the bench each fail
by their own check (exit 1). A missing input, a build error, a crash or a
time-out (1,200 s) fails both targets.

5. Watched Reset Nets
=====================

The bench watches every net on a scan flop's reset or set pin and the
output of every reset bypass gate, and fails if one of them changes during
the shift. Their count follows the reset buffer trees, which the repairs
rebuild from layout to layout: it was 853 in run 40 and 848 in run 46 with
identical chains. In both runs the trace found the same 6,746 reset and set
pins, 29 bypass muxes, 4 bypass AND gates and 38 sources. Matched by the
reset pins that each net drives, 836 nets are the same in both runs (32 of
them renamed), 17 are only in run 40 and 12 only in run 46. The difference
lies in the repair and hold buffers under seven bypass muxes, for example a
hold buffer under ``u_unit_reset[4].u_stage`` that run 46 no longer has. The
stable figures to compare between runs are the pin and gate counts of the
trace's ``resets`` line.

From release 1.3, ``make scan-shift-bad`` has a second bad input that moves
a watched reset net. ``tests/scan/hold_reset_bypass.py`` ties the select of
the bypass mux ``u_lane_rx[1].u_rx.u_overflow_reset_sync.u_bypass_mux`` to
0, its value with ``scan_mode`` low, so that in mode shift the
synchronizer's register, which is chain 1's element 1613, drives the reset
of lane 1's overflow flag with its pattern bits. The target passes only if
the trace and the bench each exit 1 and the bench's own reset line reports
a net that moved. On release 1.2's netlist (run 49's build) the trace
named the mux (``is not selected by scan_mode``) and the bench reported::

    SCAN-SHIFT reset nets moved 4053 times and were low or unknown in 7914 samples: 816=0

Chain 1 fails too, because each reset pulse clears the flag register in
the chain, so the bench's verdict alone cannot tell the watch from a chain
fault and the target reads the watch's own line. A mux whose reset register
comes ahead of its own synchronizer in the same chain would leave the net
unknown without moving (lane 0's overflow mux does), and the target then
fails with "reset watch silent". The case was checked to fail so with that
mux. The chosen mux depends on the stitch order of the layout.

6. Unchecked
============

No capture cycle was run, so the functional paths into the registers are not
checked in test mode. The run is in zero delay, so it shows the order and the
cycle count of the chains but not their hold margins. The lockups' timing,
and the earlier arrival of lane chains that the design review raises, are
left to sign-off timing in mode shift. The SRAM models print 136 warnings of
a simultaneous write and read of one address, because their address and
enable registers carry pattern bits during the shift. They are expected and
do not affect the result. The report's placement columns are not compared
with the layout. The netlist was not run in the two-state simulator that
sign-off uses for the bench.
