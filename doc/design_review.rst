..
   -------------------------------------------------------------------------
   design_review.rst : plan review findings and their coverage
   -------------------------------------------------------------------------

=========================
Waxwing-KRP Design Review
=========================

1. Findings
===========

The plan was reviewed twice against the requirements, each time by working
concrete cases through it. Every finding below held for the plan, and the
specification carries its fix. The table gives the failing case, its
severity, the fix and the bench run or layout run that covers it. Bench runs
are named by their plusargs (``test=NAME``).

.. table:: Review findings

   ===== ===== ====================================================== ====================================================== ==========================================
   ID    Sev.  Failing case                                           Fix                                                    Test or run
   ===== ===== ====================================================== ====================================================== ==========================================
   R1    high  A reset of one side of an elastic buffer makes the     Pointers and their synchronizers are cleared only by   ``test=lane_reset``, ``test=core_reset``,
               other side's synchronizer sample a multi-bit pointer   the core reset, on both sides at once. A lane reset    ``test=reset_sweep``
               jump, so stale words are read or a false overflow is   alone stops the writes and holds the pointer, and the
               flagged.                                               core discards the lane's words until realignment.
                                                                      (Specification, section 3.2.)
   R2    high  A -200 ppm lane read every cycle runs empty within     The read side stalls until every lane holds the start  ``test=ebuf`` in three setups (-200 ppm
               about 8,000 cycles; idle deletion cannot feed a slow   level; idles are deleted only above the centre; the    latest, all -200 ppm, mixed), 40,000
               lane.                                                  detector counts sample groups. (Section 4.)            cycles each
   R3    high  Skipped columns, dropped echoes and two-echo shots     Points carry their column, the window is addressed by  ``test=scan_lines``
               shift a window that advances one column per point.     column, and a valid flag per column and line parity
                                                                      decides which neighbors vote. The last echo of a
                                                                      column is the next line's neighbor. (Section 5.6.)
   R4    high  One window store per engine gives 44 to 47 cycles per  Two window stores per engine; the next window is read  ``test=backpressure`` (full bank, one
               echo and drops about 1 echo in 9 at the rated load.    while the current one is fitted. (Section 5.5.)        result per 32 cycles), ``test=workload``
   R5    high  An encoder interval of 1,000 cycles makes every point  A point waits only until its age reaches AGE_LIMIT,    ``test=encoder_limits`` (intervals 500
               wait about 890 cycles, and 89 queued points overflow   held at 400 cycles, and is then extrapolated and       and 1,000 cycles), ``test=sustained``
               the record banks.                                      flagged at full rate. (Section 6.3.)
   R6    med.  One divider shared by both axes takes 16 cycles per    One radix-4 divider per axis. (Section 6.2.)           ``test=workload``, ``test=sustained``
               point.
   R7    med.  An overloaded workload must drop echoes, so it cannot  ``workload`` overloads and checks delivered plus       ``test=workload``, ``test=sustained``
               also check that none is lost.                          dropped equals offered; ``sustained`` runs at the
                                                                      rated load and checks zero loss.
   R8    med.  A second echo 24 to 31 samples after the first is      Merge only while the second pulse lies within the      ``test=merge`` (separations 1 to 40)
               merged but lies outside the window, so it is neither   coarse lag range (offset at most 24); a later trigger
               fitted nor counted.                                    gets its own window from the detector's history.
                                                                      (Section 5.1.)
   R9    med.  In shift, a reset synchronizer pulses its domain's     Reset synchronizers pass the raw reset while           ``make scan-shift`` (runs/scan_shift.rst)
               reset, and an inferred clock gate without a test       ``scan_mode`` is high; clock gating only through the   and the CI floorplan check's chain and
               enable stops its registers' shift clock.               ``clock_gate`` wrapper with its test enable on         enable checks
                                                                      ``scan_en``. (Section 3.)
   R10   high  Record banks turned to face west do not fit the south  No quarter turns. Record banks 2 and 3 stand along     floorplan check in CI, ``signoff run
               leg, and a quarter turn lays the macros' met4 stripes  the notch's south edge, mirrored so that their read    --early`` on the placed design, trial
               parallel to the met5 straps.                           side faces the engines.                                placement run in runs/
   R11   med.  In shift, lane chains on short lane trees reach their  Lane registers form middle segments of core chains     sign-off timing in mode shift
               scan-port registers 1.3 to 1.5 ns before core chains.  behind lockup latches. (Section 3.3.)                  (runs/first_full_pass.rst) and
                                                                                                                             ``make scan-shift``
   S1    high  Shot timestamps that count sample groups drift from    Shots and encoder samples are stamped from one         ``test=sustained`` with a -200 ppm lane,
               encoder time by 200 us per second on a -200 ppm lane,  free-running core-cycle counter, which is also the     ``test=encoder_limits``
               and group-stamped encoder samples stall in a lane      current time for the age limit. Group counts give
               outage.                                                only positions within a record. (Section 4.3.)
   S2    high  One lane held in reset stops all group reads, so the   Every buffer is flushed while a lane is down and when  ``test=lane_reset`` (one lane held in
               other three buffers overflow within 27 cycles and      a held alignment word reaches a fill of 24; a 2-bit    reset for 1,000 cycles); unit runs
               their pointer differences wrap.                        record sequence in the alignment words keeps records   ``lane_hold``, ``short_lane_reset``,
                                                                      apart. (Sections 2.2, 4.2.)                            ``lost_alignment``
   S3    high  A lane reset asynchronously clears core registers      A lane reset clears no core register. The core sees    ``test=lane_reset``, ``test=reset_sweep``
               that feed running core logic, which may then take      it through a synchronizer, and the write pointer holds
               part of an update.                                     while the lane is in reset. (Section 3.2.)
   S4    high  A 2-bit line tag accepts a word from four lines        One valid flag per column and line parity, cleared at  ``test=scan_lines`` (stale-line case and
               earlier and about one in four never-written words.     line start, both sets after a skipped line, all at     first line after reset)
                                                                      reset. (Section 5.6.)
   S5    high  After a backpressure stall, two points 10 cycles       Recent decisions are forwarded into the previous-line  ``test=scan_lines``, ``test=backpressure``
               apart read the previous-line window before the first   window before the first candidate test.
               one's decision is written.                             (Section 5.6.)
   L1    high  The core reset leaves one synchronizer and must reach  Each core unit releases from a ``reset_stage``         routed timing (run 11),
               every core register across the die within one cycle.   register of its own, placed with the unit; all units   ``test=core_reset``, ``test=reset_sweep``
               The first route missed recovery by 1.21 ns at engine 3 leave reset in the same cycle. (Section 3.2.)
               (run 8).
   C1    high  The test-clock delay chain, if it also delayed the     The chain stands on the test clock's branch into the   sign-off hold in mode func at the lane
               functional lane clocks, would move the lane capture    lane muxes only. The functional lane clocks run from   inputs and in mode shift (runs 23 to 26,
               clock 3 ns behind the pin and miss lane-input hold by  their pins to the muxes at the corner, at most 170 um  runs/closure.rst); ``make clock-check``
               1.9 ns at ss. The muxes at the corner also add the     away, and the lane trees stay under 2 ns at ss.        for the lane insertion
               lane clock's way out to the corner.                    (Specification, section 9.4.)
   C2    med.  Through a shift the resets are high and the core       The SoC ignores every output and holds ``enc_valid``   the interface's scan sequence; no bench
               counts as out of reset, so ``pt_valid``, ``enc_ready`` and ``reg_req`` low from ``scan_mode`` rising until    run, since the bench holds ``scan_mode``
               and ``reg_ack`` carry chain data, and the template     the core reset after the shift; ``enc_ready`` also     low
               taps, which have no reset, keep chain data afterwards. needs ``scan_mode`` low; the templates are written
                                                                      again. (Interface, sections 3.1 and 7; specification,
                                                                      section 3.2.)
   C3    low   The scan ports' budget of 10 ns each way read as       The budgets are stated as the SDC sets them: 10 ns of  sign-off timing in mode shift (the ``sdc``
               "within 10 ns of the edge" for ``scan_out``, which no  the period outside the block each way, counted from    and ``slack`` checks)
               constraint checks.                                     the mean arrival of ``test_clk``. (Interface, section
                                                                      2.)
   C4    low   The cycle budget's rows summed to 7.8 ns, not 7.3 ns,  OCV on 2 x 4.5 ns of unshared tree (0.45 ns) and the   the budget table
               and its OCV row counted a 3 ns tree.                   5% data derate are both counted, and 7.3 ns remain.
                                                                      (Specification, section 10.)
   C5    low   The reset release registers were left out of the       Each ``reset_stage`` register joins its unit's fence   sign-off recovery in mode func (runs 24 to
               fences that section 3.2 places them with, and the      (``flow/logic_regions.tcl``), and section 9.3 gives    26)
               fences had no stated size.                             the fences' sizes.
   ===== ===== ====================================================== ====================================================== ==========================================

Finding L1 came from the first route rather than from the plan, and changed
the reset structure, so it is listed with the same columns. Findings C1 to
C5 came from a review of the plan as changed for closure: the core and test
clocks at the inner corner, a fence for every unit and the resets held
through a shift. The review found the rest of the changed sections
consistent, among them the macro rows, the distances from the corner and
the core port budgets.

2. Release 1.2 Change
=====================

The change of release 1.2, which makes the ``STATUS`` underflow bits
write-one-to-clear, was reviewed before its patch was written against the
requirements and the changed sections alone: the register port, the
``STATUS`` fields, the meeting requests, the resets and the deskew. Each
finding below was shown with a cycle-by-cycle case, and the documents carry
its fix. No finding changed the logic of the patch.

.. table:: Release 1.2 review findings

   ===== ===== ====================================================== ====================================================== ==========================================
   ID    Sev.  Failing case                                           Fix                                                    Test or run
   ===== ===== ====================================================== ====================================================== ==========================================
   E1    med.  The change stated that a ``STATUS`` write during a     The meeting-requests table says that such a write is   ``test=core_reset``: a clearing write
               core reset is not taken, while the register port       not acknowledged while the core is in reset, and that  presented in the first cycle after the
               holds such a request and takes it once the core        a request still held then is taken at the normal       release, acknowledged no earlier than the
               leaves reset, at the earliest in the fifth cycle.      time. (Interface, sections 3.3 and 6.)                 fifth cycle
   E2    med.  An underflow follows a lane's words through the        The interface states the window of about three core    ``test=registers``: clearing writes swept
               elastic buffer's synchronizers, so a clearing write    cycles within which either outcome can be seen, and    across the underflow of one lane
               near it may meet it or not, and the documents did not  the specification gives the exact rule in the core
               say how a fill reaches 0 in the aligned state.         domain and how the fill reaches 0. (Interface,
                                                                      section 4; specification, section 4.2.)
   E3    med.  The flag read as an event in one document and as a     Both documents say that the flag is set in every       ``test=registers``: a clear while the lane
               level in the other. A clear while the lane is still    cycle in which the lane is empty while aligned, so a   stays empty reads 1
               empty and aligned reads 0 by one reading and 1 by the  clear has no lasting effect until it refills.
               other.
   E4    low   "In the same cycle" could mean the acknowledge cycle,  The specification names the write's decode cycle and   the deskew unit bench (``tests/units``),
               which gives a design in which the clear wins and an    the edge that raises ``reg_ack``.                      which refuses the fault
               underflow of the decode cycle is lost.                                                                        ``underflow_clear_wins``; the top-level
                                                                                                                             bench cannot see one cycle
   E5    med.  Whether a lane reset sets its own underflow flag was   A lane that goes down takes deskew to hunt one cycle   ``test=lane_reset``: no flag after each
               not stated, and it decides what software sees in the   before its fill reads 0, so a lane reset never sets    lane reset; ``test=registers``: a
               recovery that the change is for.                       the flag. (Specification, section 4.2.)                clearing write during a lane reset
   E6    med.  Software of release 1.1 that clears                    The interface asks for a write of 0x00010000 and says  ``test=registers``: 0x00010000 leaves the
               ``template_error`` with a write of all ones also       that the releases return the same ``ID``.              underflow bits, 0xFFFFFFFF clears them
               clears the underflow bits in release 1.2, and                                                                 and leaves ``overflow``
               software cannot tell the releases apart.
   E7    med.  ``STATUS`` had no stated reset value, and "every lane  The interface gives ``STATUS[31:4]`` after a core      ``test=registers``: ``STATUS`` read after
               is down" after a core reset read as ``lane_up`` low.   reset, and the specification says that the lanes       reset
                                                                      deliver no groups until they are aligned. (Interface,
                                                                      section 4; specification, section 3.2.)
   E8    low   The meeting-requests table lacked the underflow        Rows for a clearing write against an underflow, a      document build with warnings as errors
               cases.                                                 write during a core reset and a write during a lane
                                                                      reset or hunt. (Interface, section 6.)
   ===== ===== ====================================================== ====================================================== ==========================================

The review also noted that the clear path runs from the register bank at
the south edge to the deskew below the notch, and that a register stage
added there by the ECO would move the clear by a cycle. The ECO adds none:
the clear is combinational from the register bank's decode, and the path's
timing at ss is part of sign-off's slack check of release 1.2.

3. Release 1.4 Change
=====================

Two faults of release 1.3 lost windows below the rated load. They are
listed first. The plan's change for them, the sample marks and the jumping
search (specification, sections 5.2, 6.1 and 6.3) and the bank queue's room
rule (section 5.2), was then reviewed against the requirements and the
changed sections alone, with no look at the RTL. The review's findings
follow. None of them changed the RTL: each was either handled by the
design already, which the text did not say, or a figure of the text.

.. table:: Release 1.4 findings

   ===== ===== ====================================================== ====================================================== ==========================================
   ID    Sev.  Failing case                                           Fix                                                    Test or run
   ===== ===== ====================================================== ====================================================== ==========================================
   F1    high  The search walked the ring only while a point was      Each window carries both axes' sample counts at its    ``test=encoder_limits`` (150 records of
               searched, one sample a cycle, so the first point of a  shot, and the search jumps to p - 1 by them: 8 cycles  400 groups, encoder every 8 cycles, no
               new shot after a 400-group record with the encoder at  for a new shot. (Sections 5.2, 6.1.)                   drop), ``test=workload`` (figure at
               8 cycles took 56 cycles, and windows were dropped at                                                          saturation), the angle merge unit bench
               one echo per 10.3 cycles.                                                                                     (``new_shot``)
   F2    high  At NUM_ENGINES = 1 a window cut by its record's end    The queue counts only stored sample groups, and the    ``make single-engine``, which refuses a
               kept its BASELINE groups counted as unwritten until    ``BASELINE`` groups take no room. (Section 5.2.)       copy of the RTL with the old count (``make
               the next record's alignment, so that record's first                                                           single-engine-bad``)
               window was dropped with the bank and engine idle.
   N1    high  A sample taken in the shot's own cycle has t = ts and  The count is taken in the cycle after the record       ``test=encoder_limits``: shots at every
               is p, so a count that left it out would name p, not m, start, when it holds every sample stamped up to ts,    phase of an 8-cycle encoder, each angle
               and the jump's reads would be one sample short.        and the walk compares each stamp with ts after the     checked against the bench's own merge
                                                                      jump as before. (Section 6.1.)
   N2    med.  Counts of 0 and 1 after a reset would point p - 1 at   A jump needs a positive distance no larger than the    ``test=core_reset``, ``test=reset_sweep``
               index 65,535 and ring address 255, never written.      written samples from the cursor, so it never reaches
                                                                      an unwritten address. (Section 6.1.)
   N3    high  A search position left behind by 39,903 samples with   The cursor moves on with the ring when its sample is   the angle merge unit bench (``ring_jump``,
               no point would read a recycled address as if it were   dropped, so it never lies behind the oldest retained   ``wrap_guard``)
               older than the shot.                                   sample; a walk without a jump reads at most 256.
                                                                      (Section 6.1.)
   N4    med.  With AGE_LIMIT at or below the encoder interval, p - 1 Section 6.3 now says fewer than 255 samples after p.   the angle merge unit bench (``ring_jump``)
               leaves the ring after 255 samples follow p, so "fewer  No read is issued of an address written in the same
               than 256" did not make the result independent of       cycle, nor of an unwritten one. (Sections 6.3, 8.)
               arrival time.
   N5    med.  The 800-cycle latency and the 1,200-group limit did    Recomputed from 63 windows in the banks, 8 in the      none; a figure of the text
               not follow from 63 windows ahead in the banks.         engines and about 100 cycles more: about 1,000 cycles,
                                                                      1,000 groups at 8 cycles, every record length at 21
                                                                      cycles. (Section 6.3.)
   N6    med.  "From its third group on" could be read to admit a     The room rule is three checkable conditions, and the   ``make single-engine``; the detector unit
               window while three sample groups of a cut window are   write order and what is held with each window are      bench's room model
               still to be written, and "never refuses" was wrong for stated. (Section 5.2.)
               those.
   N7    low   A later point of the same shot with a lower AGE_LIMIT  The search keeps p - 1, p and m with their stamps and  ``test=registers`` (AGE_LIMIT written
               needs p - 1, which lies behind the cursor.             angles. (Section 6.1.)                                 while points wait)
   ===== ===== ====================================================== ====================================================== ==========================================

4. Release 1.5 Change
=====================

A fault of release 1.4 still lost windows at one to three engines. It is
listed first. The plan's change for it, the end flag of a cut window
(specification, section 5.2), was reviewed against the requirements and
the changed section alone, with no look at the RTL. The first finding
changed the RTL before release: the end flag moved into the last written
word where the record end is known by then. The others were figures or
rules of the text.

.. table:: Release 1.5 findings

   ===== ===== ====================================================== ====================================================== ==========================================
   ID    Sev.  Failing case                                           Fix                                                    Test or run
   ===== ===== ====================================================== ====================================================== ==========================================
   G1    high  A window cut by its record's end was completed with    A cut window is written up to its stored groups (at    ``make single-engine`` (cut windows
               ``BASELINE`` words only after the next record's        least two) and closed by an end flag. The engine       followed by two echoes 34 to 48 groups
               alignment, up to 24 write cycles ahead of that         reads the slot's later words as ``BASELINE``.          apart, and chains of short records),
               record's windows. At NUM_ENGINES = 1 its second        (Section 5.2.)                                         which refuses a copy of the RTL that
               window, 36 cycles after the first, was refused.                                                               writes the groups again
   P1    med.  A separate end word after the last stored group        The last written word carries the end flag when the    the detector unit bench (both endings, each
               delays the next window's first write to 5 cycles       record has ended by then. An end word is written only  where the record end's timing calls for
               after it was taken, so a window 32 cycles later could  while the port would otherwise be idle. (Section 5.2.) it)
               still be refused.
   P2    low   The text did not say which word ends a window, and     The end is the first of words 7 to 30 with bit 31      the fit engine unit bench (ends at words
               bit 31 also carries other fields (word 31's merged     set. Bit 31 of words 0 to 6 and 31 is never read as    7, 8, 11 and 12 over older whole windows
               flag, timestamp bits in word 0).                       an end flag. (Section 5.2.)                            with their merged flags set)
   P3    low   "One write cycle beyond its stored groups" was wrong   A cut window takes 4k or 4k + 1 write cycles, 8 to 29. none; a figure of the text
               for a window with one stored group (8 words and an     (Section 5.2.)
               end word).
   P4    low   The values held per queued window omitted the merged   The merged flag and the number of stored groups are    the detector unit bench (``merge`` runs)
               flag and the cut point, which the end flag needs after held with each queued window. (Section 5.2.)
               the next window is active.
   ===== ===== ====================================================== ====================================================== ==========================================

5. Points Kept As Stated
========================

Each SRAM is counted in the IR analysis at its typical Liberty power plus
5 mW, about 10 mW in all, which is more conservative than the 5 mW that the
requirement asks for. The consistency loop has no spare cycle, so the last
candidate's score and the best-candidate compare must fit one cycle. The
trial placement confirms it or the loop gains a stage.
