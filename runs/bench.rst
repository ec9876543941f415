..
   -------------------------------------------------------------------------
   bench.rst : top-level bench runs, fixes and mutant survivors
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

4. Surviving Mutants
====================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, with the RTL frozen at commit 5a607ae. At commit 44dd798 it
caught 26 of 30 and 18 of 20 (``signoff run signoff/waxwing.toml --only
mutants``, out folder ``mutants_base``). The six survivors are listed below
with sign-off's numbers from ``mutants/mutants.csv``.

.. table:: Survivors

   ====== ================================== ====================================== ===========================
   Mutant Place                              Change                                 Answer
   ====== ================================== ====================================== ===========================
   12     ``motion_line_flags.sv`` line 77,  the valid flag of parity 0, column     ``scan_lines`` probe,
          ``u_motion_comp.u_line_flags``     747 reads as set                       caught
   16     ``reset_sync.sv`` line 15,         ``first_stage`` is never reset         no port can tell
          lane 3 overflow reset
   18     ``reset_stage.sv`` line 24,        bypass select inverted, so the         no port can tell
          unit 4 (deskew) release            deskew takes the synchronizer's
                                             output directly
   24     ``clock_gate.sv`` line 11,         gate enable inverted, so the taps      no port can tell within
          engine 2 template clock gate       load in every cycle without a          the specification
                                             template write
   90     ``lane_ebuf.sv`` line 124,         a reserved word is not taken as        ``ebuf`` reserved hold,
          lane 1 ``word_ignored``            deletable                              caught
   108    ``sync_2ff.sv`` line 18,           ``second_stage`` is never reset        no port can tell
          lane 1 flush synchronizer
   ====== ================================== ====================================== ===========================

Mutant 12 survived because the ``sustained`` case scans column 747 in every
line, so its flag was always set when read. The ``scan_lines`` case now
writes column 747 in line 10 and reads it next in line 4095, after the jump
to line 4094 has cleared both sets of valid flags (Block Specification,
section 5.6). The probe has no neighbor and takes k = 0, while the word that
line 10 left in the line buffer would vote for k = 2. With the mutant the
run fails at that point:

.. code-block:: text

   BENCH FAIL point 810 beat 0 0x001378782bafff40, expected 0x000378782bafff00

Mutant 90 survived because a reserved word that is stored above the
centre of 16, where it should be deleted (Block Specification, section
4.1), adds only one word to the fill, and the deskew pops it as it would an
idle word. No run sent enough of them while a fill stood above the centre to
reach the depth. After each ``ebuf`` setup two lanes now send one sample word
and then reserved words only, at their own rates. The sample stays at the
head while the other lanes pop their idle words, so the fill rises to the
centre and must stop there, with every overflow flag clear. The three setups
cover lanes 0 and 1, 1 and 2, and 2 and 3. With the mutant lane 1 fills up
within 30 cycles:

.. code-block:: text

   BENCH FAIL STATUS 0x0002021f while lanes 0 and 1 send reserved words: no flag may be set

No input at the ports tells the other four from the design, for the reasons
below. The bench holds ``scan_mode`` low, as functional use requires.

- Mutant 16 releases the reset of lane 3's overflow flag one lane edge
  early. Every reset that clears the flag also holds the write side idle for
  at least two more edges, the core reset through the pointer reset and the
  lane reset through the capture register, so no word can be lost in that
  edge.
- Mutant 18 lets the deskew leave reset one cycle before the other units. In
  that cycle the lane receivers are still in reset, so every fill reads 0
  and every lane reads up, and the deskew pops nothing and keeps its reset
  state.
- Mutant 24 writes every template tap of engine 2 one cycle late and then
  rewrites it with the same value. A template write is taken only while
  every engine is idle, and an engine starts a fit only after it has read
  all 32 words of the window from its bank, so no fit sees the delay. The
  one tap that differs is coarse tap 0, which the core reset sets to 0
  through the cleared broadcast registers until the next template write.
  The register map gives ``TEMPLATE`` no reset value, so the bench writes
  every tap after each reset and cannot check it.
- Mutant 108 keeps lane 1's flush request for up to one lane edge into a
  core reset. During that edge the write side is held in reset and writes
  nothing, and the pointer reset is released two lane edges after the core
  reset, by which time the stage has loaded the cleared first stage.

The check was repeated at commit 691065c with ``signoff run
signoff/waxwing.toml --only design,bench,coverage,mutants`` (out folder
``mutants_check``). Every run passes with no mutant on, and the counts are
listed below.

.. table:: Mutants caught

   ============== ============ ============ ============
   Draw           Bar          44dd798      691065c
   ============== ============ ============ ============
   all modules    26 of 30     26 of 30     27 of 30
   control logic  14 of 20     18 of 20     19 of 20
   ============== ============ ============ ============

.. code-block:: text

   PASS  bench        20 of 20 items passed, 38 s
   PASS  coverage     6 of 6 items passed, 42 s
   PASS  mutants      2 of 2 items passed, 534 s
   lines     100 % (at least 90), 1216 of 1216 covered
   branches  100 % (at least 90), 495 of 495 covered
   all       90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The twelve runs take 8.4 s together in Verilator (sign-off's figure
``rtl_simulation_s``), and line and branch coverage stays at 100% with the
three exclusions of the sign-off configuration. At the same commit all
twelve runs also pass in the four-state simulator (``make bench-sim``). The
gate-level runs on the synthesized and the final netlist were not repeated
with the new checks.
