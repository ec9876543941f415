..
   -------------------------------------------------------------------------
   bench.rst : first top-level bench runs on the full RTL
   -------------------------------------------------------------------------

=====================
Top-Level Bench Runs
=====================

1. First runs
=============

The eleven runs of ``tb/waxwing_tb.sv`` were first made on the complete RTL
with ``signoff run signoff/waxwing.toml --only lock,design,bench``. Four
failed:

.. code-block:: text

   fail run/test=ebuf: BENCH FAIL point 1564 beat 0 0x176cd053b8700110, expected 0x176ca09018700100
   fail run/test=lane_reset: BENCH FAIL 1 expected points missing outside reset intervals
   fail run/test=core_reset: BENCH FAIL 38 expected points missing outside reset intervals
   fail run/test=registers: BENCH FAIL registers case has no record of 48 words or more

2. Causes and fixes
===================

The causes and fixes are listed below.

.. table:: Causes

   ============== ======================================================= =====================================================
   Run            Cause                                                   Fix
   ============== ======================================================= =====================================================
   ebuf           The bench sent the same words at +200 and -200 ppm,     The bench paces its lanes as a PHY does: a fast lane
                  so a fast lane's data ran ahead by 0.4 words in 1,000   pads with idle words before each record. The
                  and lane 0 overflowed in the first 4,095-group record.  specification now states the PHY's single word rate.
   lane_reset     After a flush a late lane could keep the alignment      The deskew drops such a word when another lane holds
                  word of a record that the other lanes had lost, and a   the next record's word, or after 8 cycles with a lead
                  second flush lost four records after the release.       of more than 10 words (commit 8b5d7b6).
   core_reset     The bench's allowance predated the specification's      The bench excuses the points inside the block at the
                  rule for points in flight at a core reset.              reset's assertion.
   registers      The bench expected a record of 48 words for its         The bench's own sequence was changed to the case.
                  mid-record writes, and the case had none.
   ============== ======================================================= =====================================================

Earlier, the lane unit bench had found that the deskew could stay at the hunt
limit for ever after a lane lost one alignment word, and could pair the
alignment words of two short records. The specification gained the 2-bit
record sequence and the flush, and the unit runs ``boundary_lane_reset``,
``short_lane_reset``, ``lost_alignment`` and ``dense_lane_reset`` pass.

3. Result
=========

At commit 63d1834 all eleven runs pass in 16 s of sign-off time, and the
workload run prints ``FIGURE cycles_per_point 10.000`` over 1,606 backlogged
points.

.. code-block:: text

   PASS  bench        19 of 19 items passed, 16 s
   figures: bench_cycles_per_point=10

The runs were also made in the project's four-state simulator before the
ebuf fix, where the ten runs that passed in Verilator passed too. They were
not repeated there after it.
