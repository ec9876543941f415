..
   -------------------------------------------------------------------------
   fourstate.rst : four-state reset run of the RTL and its bad input
   -------------------------------------------------------------------------

=======================
Four-State Reset Run
=======================

1. Run
======

``tests/fourstate/waxwing_fourstate_tb.sv`` instantiates ``waxwing`` from
design.json's file list and starts it with every input unknown except the
clocks. The simulator runs it in four states, with the kit's functional
models of the instantiated cells (``mux2_1``, ``mux2_2``, ``sdlclkp_2``) and
of the two SRAM macros, read in place on 2 threads. ``make fourstate`` runs
it, and ``make fourstate-bad`` runs it again on a copy of the point output
that is patched at run time.

All six clocks run from time 0: ``core_clk`` at 10.000 ns, ``lane_clk0`` to
``lane_clk3`` at 9.998, 10.002, 9.999 and 10.001 ns with their own phases,
and ``test_clk`` at 40 ns. The intervals of the run are listed below.

.. table:: Intervals

   ============== ============= ================================================================
   Interval       Time (ns)     Inputs
   ============== ============= ================================================================
   unknown start  0 to 53       every input other than the clocks at X
   reset          53 to 133     all five resets low for 80 ns, the specification's minimum of
                                8 core cycles; ``scan_mode``, ``scan_en``, ``enc_valid`` and
                                ``reg_req`` at 0, ``pt_ready`` low one cycle in four; all data
                                inputs at X
   idle           133 to 4,140  resets high; each lane sends idle words; ``enc_data``,
                                ``reg_write``, ``reg_addr``, ``reg_wdata`` and ``scan_in`` at X
   transfers      4,140 to      six register accesses (read ``ID``, write and read
                  4,551         ``BASELINE`` and ``N_CAND``, read ``STATUS``), then four encoder
                                samples with known words and 16 idle cycles; the data inputs
                                return to X after each transfer
   ============== ============= ================================================================

Lane words have no valid, so a lane's data is X only while that lane is in
reset. The outputs are sampled at every falling edge of ``core_clk``.

2. Outputs
==========

The checks on each output are listed below. A control output that is X or Z
in any sample fails the run, and so does a start in which no control output
is unknown, because the run would then not be in four states.

.. table:: Checks

   ============== ============================== ==================================================
   Output         In reset, from the third cycle  After the release, every cycle
   ============== ============================== ==================================================
   ``enc_ready``  0                              0 or 1
   ``pt_valid``   0                              0 or 1
   ``pt_last``    0 or 1                         0 or 1
   ``reg_ack``    0                              0 or 1; high within 8 cycles of each request
   ``reg_rdata``  not checked                    known in each acknowledge cycle, and equal to the
                                                 ID, or to the value written before
   ``pt_data``    not checked                    counted when unknown, not failed, because the data
                                                 is undefined while ``pt_valid`` is low
   ``scan_out``   not checked                    not checked
   ============== ============================== ==================================================

``scan_out`` is excluded because it belongs to mode shift and is timed
against ``test_clk``, so its value in mode func has no meaning. The RTL also
ties it low until the chains are stitched after placement, so a check of the
RTL would only read a constant. The check in reset waits for the two release
stages after the assertion. A trial with no wait also passed, so the three
outputs are low from the first falling edge after the assertion.

3. Result
=========

Both runs were made on the RTL of commit d0ccb79 and repeated on 5a607ae,
which adds a release register to each unit, with the same lines. The summary
lines of the good run are shown below.

.. code-block:: text

   checked in reset: 6 cycles; after reset: 442 cycles
   pt_data unknown in 0 cycles, reg_rdata unknown in 0 cycles outside the acknowledge
   FOURSTATE PASS 4 outputs known over 442 cycles after reset

The bad input is ``rtl/point_out.sv`` with ``tests/fourstate/point_out_no_reset.patch``
applied, which removes ``pt_valid`` from the reset branch of the beat
register. The bench refused it in the first sample that it checks in reset.

.. code-block:: text

   80.0 ns: pt_valid is x in reset
   80.0 ns: in reset enc_ready 0 pt_valid x reg_ack 0, all must be 0
   FOURSTATE FAIL 454 unknown or wrong samples, first: pt_valid is x in reset
   FOURSTATE-BAD PASS the bench refused pt_valid without reset

The two runs are compared below.

.. table:: Runs

   ============================ ================ ============== =========================== ==========
   Target                       Cycles in reset  Cycles after   Result                      Time (s)
   ============================ ================ ============== =========================== ==========
   ``make fourstate``           6                442            pass                        0.15
   ``make fourstate-bad``       6                442            bench failed, target passes 0.15
   ============================ ================ ============== =========================== ==========

``pt_valid`` stays X after the release too, because every branch of the
beat register's update is selected by ``pt_valid`` itself. A trial with the
check in reset turned off failed on it in the first cycle after the release,
so either part of the bench catches this fault alone. ``make fourstate-bad`` passes only on the bench's own
failure (exit 1), and fails on a build error, a crash or a time-out (exit 2)
as on a pass.

4. Unchecked
============

The lanes carry only idle words after the release, so the deskew stays in
the hunt state and no record, window or point passes. ``pt_valid`` is 0 in
every cycle, and the run says nothing of unknown values that a running data
path could bring to the outputs.

Not run: mode shift, a lane reset on its own, resets released at different
times, a reset longer than the minimum, and the synthesized or routed
netlist.
