..
   -------------------------------------------------------------------------
   specification.rst : Waxwing-KRP block specification
   -------------------------------------------------------------------------

===============================
Waxwing-KRP Block Specification
===============================

1. Design
=========

Waxwing-KRP is the kinematic scanning range processor of a total station SoC.
It receives the digitized echo of every laser shot over four link lanes, fits
the timing of each echo, tags it with the instrument's horizontal and
vertical angles, resolves the multi-pulse range ambiguity against the
neighboring points and hands each resolved point to the SoC's point packer.

The block is one flat level named ``waxwing`` on sky130hd. It holds about
112,000 standard cells and 12 SRAM macros, runs its core at 100 MHz and closes
four recovered lane clocks into that core. The sizing parameter
``NUM_ENGINES`` sets the number of waveform fit engines and record banks. It
is 4 in this design, and accepted values are 1 to 5.

The data path is listed below in the order in which a sample passes it.

.. table:: Units

   ================== ============================================================ =====================
   Module             Function                                                     Rate
   ================== ============================================================ =====================
   ``lane_rx`` (x4)   capture register, idle deletion, ``lane_ebuf`` (32 entries)   1 word per lane cycle
   ``lane_deskew``    alignment on the alignment word, stalling group read          1 group per cycle
   ``echo_detect``    threshold crossing, window cut, merge rule, dispatch         1 echo per 8 cycles
   ``fit_engine``     coarse correlation, 8-phase refinement, interpolation        1 echo per 32 cycles
   ``fit_collect``    results in dispatch order                                    1 per cycle
   ``angle_merge``    encoder history, per-axis interpolation at the shot time     1 point per 10 cycles
   ``motion_comp``    ambiguity resolution against 8 neighbors                     1 point per 10 cycles
   ``point_out``      8-point queue, two-beat packing                              1 beat per cycle
   ``reg_bank``       register port, configuration, status, counters
   ``time_counter``   free-running core-cycle counter
   ================== ============================================================ =====================

The block sustains one resolved point per 10 core cycles. The motion
compensator sets that rate with 8 candidates. Each engine takes 32 cycles per
echo, so four engines offer one echo per 8 cycles.

2. Formats
==========

2.1 Lane words
--------------

Each lane delivers one 16-bit word per lane clock cycle on ``lane_dataN``.
Bits 15 and 14 give the kind of the word, bits 13 and 12 are zero, and bits
11 to 0 hold the payload.

.. table:: Lane word kinds

   ======== =========== ==================================================
   [15:14]  Kind        Payload [11:0]
   ======== =========== ==================================================
   ``00``   sample      12-bit unsigned sample
   ``01``   idle        ignored
   ``10``   alignment   record header field of this lane (section 2.2)
   ``11``   reserved    ignored, handled as an idle word
   ======== =========== ==================================================

2.2 Shot record
---------------

Each laser shot produces one shot record. On every lane a record begins with
one alignment word, followed by S sample words, where 8 <= S <= 4,095 and S is
equal on all four lanes. Sample i of the record (i = 0 to 4S - 1) is carried
by lane i mod 4 as that lane's sample word number i div 4. The four samples of
one word position form a sample group, so group g holds samples 4g to 4g + 3.

Every lane carries the digitizer's words at the same average rate. The
digitizer delivers at most one word per 10.002 ns on each lane, the period
of a lane clock at -200 ppm. Each lane
clock runs up to 200 ppm fast or slow, and the PHY fills the difference with
idle words: at least one on each lane in every record, at any position after
the alignment word, and as many as its clock needs between records, so that a
fast lane never runs ahead of the others by more than the skew. The four lanes
may be skewed against each other by up to six words.

The alignment words carry the record header.

.. table:: Alignment word payloads

   ====== ==================================================
   Lane   Payload [11:0]
   ====== ==================================================
   0      record sequence [1:0] in [11:10], column [9:0]
   1      record sequence [1:0] in [11:10], line [9:0]
   2      record sequence [1:0] in [11:10], line [11:10] in [1:0]
   3      record sequence [1:0] in [11:10], zero below
   ====== ==================================================

The record sequence counts records modulo 4 and is equal on the four lanes
of one record. It lets the deskew tell a record's alignment words from the
next record's when a lane has lost one, which a skew of six words cannot do
for records as short as ten words. Bits that are shown as zero are ignored.

2.3 Encoder word
----------------

The encoder stream delivers one angle sample per transfer on ``enc_data``.

.. table:: Encoder word

   ========= ===========================================================
   Bits      Field
   ========= ===========================================================
   [63]      axis: 0 horizontal, 1 vertical
   [62:32]   zero, ignored
   [31:0]    angle, unsigned; a full turn is 2^32
   ========= ===========================================================

2.4 Point beats
---------------

Each resolved point leaves as two 64-bit beats on ``pt_data``. The first has
``pt_last`` low and the second has it high.

.. table:: Point beat 0 (``pt_last`` = 0)

   ========= =================================================================
   Bits      Field
   ========= =================================================================
   [63:40]   resolved range, 1/128 sample units (section 5.6)
   [39:28]   intensity (section 5.4)
   [27:18]   column
   [17:8]    scan line number, bits [9:0]
   [7:5]     chosen candidate k
   [4]       merged: a second trigger was merged into this echo's window
   [3:2]     vertical angle status
   [1:0]     horizontal angle status
   ========= =================================================================

.. table:: Point beat 1 (``pt_last`` = 1)

   ========= =================================================================
   Bits      Field
   ========= =================================================================
   [63:40]   horizontal angle, bits [31:8] of the interpolated angle
   [39:16]   vertical angle, bits [31:8] of the interpolated angle
   [15:0]    shot timestamp, bits [15:0] (section 4.3)
   ========= =================================================================

The angle status codes are 00 interpolated, 01 extrapolated and 10 stale.
Code 11 is not used.

3. Clocks, Resets and Modes
===========================

3.1 Clocks
----------

The clocks are listed below. Each root passes a ``clock_mux`` that selects
``test_clk`` while ``scan_mode`` is high.

.. table:: Clocks

   ===================== ============ =====================================================
   Clock                 SDC period   Registers
   ===================== ============ =====================================================
   ``core_clk``          10.000 ns    everything outside the lane write sides
   ``lane_clk0`` to 3    9.998 ns     capture register, buffer write side, write pointer
   ``test_clk``          40.000 ns    every register, in mode ``shift`` only
   ===================== ============ =====================================================

The lane clocks are 100 MHz +/-200 ppm and asynchronous to ``core_clk`` and
to each other. The SDC period of 9.998 ns is the fastest lane.

3.2 Resets
----------

Each domain has an active-low reset port. Every reset is asserted
asynchronously and released through a ``reset_sync`` of two stages in the
domain that it clears. While ``scan_mode`` is high every ``reset_sync``
passes its raw reset input.

Behind the core's ``reset_sync`` each core unit has a release register of
its own (``reset_stage``), placed with the unit, so that no reset net has to
cross the die within one cycle. Every core unit therefore leaves reset at the
third rising edge of ``core_clk`` after ``core_rst_n`` rises, all in the same
cycle. In test mode the release register is bypassed like the stages of
``reset_sync``.

``core_rst_n`` clears all core registers, the configuration, the counters,
the line-buffer valid flags and the encoder history count. The template
taps have no reset and keep their values through a core reset. It also clears the
pointers and pointer synchronizers of all four elastic buffers on both sides
at once (on the lane side through a ``reset_sync`` clocked by that lane), so no
live synchronizer samples a pointer jump. After ``core_rst_n`` every lane is
without groups until alignment words arrive on all four lanes (section 4.2).
After ``core_rst_n``, at most the two records that start after the release
are lost.

``lane_rst_nN`` alone clears lane N's capture register and stops the writes
of its elastic buffer after the one word that its write stage holds
(section 4.1). It does not clear the buffer's pointers, so the
pointer that crosses to the core never jumps, and no core register is reset
by it. The core sees the lane reset through a ``sync_2ff``, within three core
cycles. From then on, until it sees the release, it treats lane N as down: it
stops delivering sample groups, ends the record in progress (section 5.1),
sets the read pointer of lane N to its synchronized write pointer in every
cycle, which discards every word written before the reset, and flushes every
buffer (section 4.2). After the release, lane N writes again from its held
pointer once the flush ends, together with the other lanes, and groups resume
with the next record whose alignment words arrive on all four lanes. At most
the two records that start after the release are lost.

The minimum low time of every reset port is 8 ``core_clk`` cycles (80 ns).
For ``core_rst_n`` this covers the three release stages in each domain. For
``lane_rst_nN`` it lets the core's two-stage synchronizer show the reset for
at least three cycles, which is longer than the two cycles that the
synchronized write pointer takes to settle after the writes stop.

No port accepts a transfer while the logic behind it is in reset. While the
core is in reset ``enc_ready``, ``pt_valid`` and ``reg_ack`` are low.

3.3 Modes
---------

The block is signed off in two modes.

.. table:: Modes

   ========= ============== ============ ===================================
   Mode      ``scan_mode``   ``scan_en``   Clocks
   ========= ============== ============ ===================================
   func      0              0            core_clk, lane_clk0 to lane_clk3
   shift     1              1            test_clk on every register
   ========= ============== ============ ===================================

There are 8 scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched
by location after global placement. Every chain begins and ends on a core
register. Chains 0 to 3 each carry one lane domain's registers as a middle
segment, entered and left through lockup latches. No chain ends on a
synchronizer's first stage. Clock gating uses only ``clock_gate`` cells, whose
test enable is ``scan_en``. In the RTL ``scan_out`` is driven low. In the
layout each ``scan_out`` bit is the output of its chain's last register, so
outside mode shift its value is not defined.

4. Lane Receive and Deskew
==========================

4.1 Elastic buffer
------------------

Each lane has a capture register at its pins and a write stage behind it,
both clocked by the lane clock, and a 32-entry elastic buffer of 14-bit
words (kind and payload). The write and read pointers are 6-bit counts that
cross as Gray codes through ``sync_2ff`` wrappers. The write side sees its
fill as the write pointer minus the synchronized read pointer, and the core
side sees its fill as the synchronized write pointer minus the read pointer.

The write side writes every captured word, except that an idle or reserved
word is deleted while the write side's fill is above 16 (the centre). A word
that arrives while the write side's fill is 32 is lost and sets the lane's
overflow flag. The overflow flag crosses to the core through a ``sync_2ff``
and is cleared only by a reset of the lane or of the core.

The core side reads through a multiplexer selected by its read pointer. The
buffer words are therefore a qualified crossing, held stable while the
synchronized write pointer that admits them passes its synchronizer.

A word is captured at one lane clock edge and written into the buffer from
the write stage at the next, so the two words captured last are held on the
lane side and are not yet visible to the core. When a lane clock stops,
those two words stay held. The first two edges after the clock restarts
write them in the order in which they arrived, and the third edge writes the
first word captured after the restart. A lane reset clears the capture
register but not the write stage, so the word held there is written at the
first lane clock edge after the reset is asserted, and no word is written
from the second edge on until the release (section 3.2).

4.2 Deskew
----------

``lane_deskew`` has two states, hunt and aligned. In every cycle it may pop
any lane's head word. The start level is 5 words.

In the hunt state, for each lane that is up, the head word is popped and
discarded unless it is an alignment word. A lane whose head is an alignment
word keeps it while the others catch up. When the head of all four lanes is
an alignment word and every fill is at least the start level, the four words
are popped together if their record sequences are equal, the record header is
taken from them and the state becomes aligned. If the sequences differ, the
alignment words that belong to the older record (the sequence one behind the
newest, modulo 4) are popped and discarded, and the hunt goes on.

A lane that holds its alignment word while its core-side fill reaches 24 has
waited longer than the skew limit allows. The word is discarded and the
deskew flushes every buffer. It also flushes them while any lane is down. The
flush request crosses to each lane through a ``sync_2ff``, and the write sides
drop every word while they see it. The core pops every lane that is up, and
withdraws the request once all lanes are up, every fill reads 0 and the
request has been held for at least 10 cycles, which covers the words written
before the write sides saw it. After a flush the lanes restart together, so a
late lane can still receive an alignment word whose record the others lost in
the flush. A held alignment word is therefore also discarded when another
lane holds the next record's alignment word, or when it has been held for 8
cycles while its lane leads a lane that is still hunting by more than 10
words, which a skew of six words never produces. The flush is needed because a read side can
take only one word per cycle, as fast as a lane writes. Without it, a lane
that has fallen behind by many words would stay at the limit and discard
every later alignment word, and after a lane reset the lanes that stayed up
would keep their words from before the reset and hold alignment words that
the reset lane never received. A lane that is down is also emptied in every
cycle (section 3.2). Records that start before the lanes are aligned again are not delivered,
so a lane reset or a flush can cost the records that follow it until the four
alignment words of one record all arrive with the lanes up and no flush.

In the aligned state, in every cycle:

1. Each lane whose head is an idle or reserved word and whose fill is at
   least 1 pops that word alone.
2. Otherwise, if every lane's fill is at least the start level and every head
   is a sample word, the four words are popped together and delivered as one
   sample group.
3. Otherwise, if every lane's fill is at least the start level and every head
   is an alignment word, the four words are popped together and start a new
   record.
4. Otherwise, if every fill is at least the start level and the heads are a
   mix of sample and alignment words, alignment is lost. The alignment error
   counter counts it, the record in progress ends and the state becomes hunt.
   The alignment words at the heads are popped and discarded, because their
   record cannot be delivered whole, and holding them while the other lanes
   pass a record would take their fill to the hunt limit.
5. Otherwise nothing is popped.

The state also returns to hunt, and the record in progress ends, when any
lane goes down. A lane's underflow flag is set at the end of every cycle in
which the state is aligned and that lane's core-side fill, as it stands at the
start of the cycle, is 0. In the aligned state a fill reaches 0 only through
rule 1, when a lane's clock stops or runs slower than its idle and reserved
words are popped. A lane that goes down takes the state to hunt in the cycle
in which the core first sees it down, one cycle before its fill reads 0, so
a lane reset never sets its flag.

In release 1.1 the flag is sticky until a core reset. From release 1.2 a
write of 1 to its ``STATUS`` bit also clears it, at the rising edge that
raises ``reg_ack``. If the flag is set at that same edge, because the fill was
0 in the aligned state in the write's decode cycle, the set wins and the flag
reads 1 afterwards. The flag is set in every such cycle, so a clear has no
lasting effect while the lane stays empty in the aligned state. The clear
comes from the register bank's decode, in the core domain like the flag, and
a lane reset leaves the flag as it is.

Because a group is read only when every lane holds at least the start level,
the read side follows the slowest lane, and the detector, the window
positions and the record lengths count sample groups, never cycles.

4.3 Time base
-------------

``time_counter`` counts core cycles in 32 bits, from 0 in the first cycle
after the core's internal reset is released, and wraps. It stamps the shot
and the encoder samples. The shot timestamp is the counter's value in the
cycle after the one in which the record's alignment words are popped, which
is the cycle in which the detector receives the record start. The offset is
the same for every record, so the timestamps keep the order of the records.
An encoder sample is stamped with the counter's value in the cycle in which
it is accepted. All comparisons of two times use their difference modulo
2^32 as a signed number.

4.4 Buffer depth
----------------

The depth is derived from the words that a lane must hold beyond the
slowest lane.

.. table:: Elastic buffer depth

   ============================================================ =========
   Contribution                                                 Words
   ============================================================ =========
   start level                                                  5
   lane-to-lane skew                                            6
   synchronizer lag, write pointer to core and back (2 x 2)     4
   idle words that a fast lane has not yet padded, per record   1.6
   idle word not yet deleted                                    1
   ============================================================ =========

The sum is about 18 words. A lane above the centre (16) deletes its idle
words, and the PHY pads a fast lane at least once per record, so the fill
stays below about 20 of the 32 entries, and the hunt limit of 24 lies between
that and the depth. The bench's 40,000-cycle runs at +/-200 ppm with six
words of skew saw a largest core-side fill of 19. The write stage (section
4.1) holds its word outside the buffer and delays the words of every lane by
one lane cycle alike, so it adds nothing to the sum.

5. Echo Detection and Fit
=========================

5.1 Detection
-------------

The detector takes ``BASELINE``, ``THRESHOLD`` and ``CONTROL.run`` at each
record start and keeps them for that record. While run is 0 it opens no
window. Sample i is above threshold when s(i) > BASELINE + THRESHOLD, with the
sum in 13 bits. A trigger is sample i above threshold whose predecessor
i - 1 is not. Sample -1 counts as below. Triggers in one group are taken in
sample order.

A trigger at sample i in group g = i div 4 is handled as follows. Let W be the
start group of the most recent window of the same record, and o = i - 4W.

- If a window exists and o <= 24, the trigger is merged into that window: the
  window's merged flag is set and the merge counter counts it. Its pulse
  starts within the coarse pass's lag range (section 5.3), so the fit sees it.
- Otherwise a new window opens with start group max(0, g - 2), and the echo
  counter counts it.

A window covers groups W to W + 7, which are 32 samples. A record ends when
the next record's alignment words are popped or when the aligned state is
left. A window that is still open when its record ends is completed with
samples equal to the record's ``BASELINE``, and a window of the last record
completes only when that record ends. Windows of one record may overlap. A
window that is dropped at dispatch (section 5.2) still counts as the most
recent window for the merge test, so merging never depends on timing.

5.2 Dispatch and record banks
-----------------------------

Windows are dispatched strictly round-robin to the engines, beginning with
engine 0 after reset. The engine next in turn takes the window if its record
bank has a free slot and the detector's write queue for that bank has room
for the whole window. Otherwise the window is dropped, the drop counter
counts it and the turn does not advance. Results are collected in the same
order, so points leave in echo order.

The detector's write queue of a bank holds 8 sample groups of at most two
windows and writes one window after the other. A window whose groups all
come from its record is written whole. A window cut by its record's end is
written up to its last stored group, but at least its first two groups, the
missing ones of these with ``BASELINE`` samples. If the record has ended
when the last of these words is written, that word carries the end flag.
Otherwise the port stays idle until the record ends, and one end word with
a ``BASELINE`` sample follows in place of the first group that is not
written. The ``BASELINE`` value, the marks (words 5 and 6), the merged flag
and the number of stored groups are held with each queued window. A bank
has room for a new window when all three of these hold:

1. every sample group of the previous window has arrived, or its record
   has ended;
2. no window waits behind the one being written;
3. at most one sample group of that window remains to be written, and it
   is neither of its first two groups.

The remaining group is written within 4 cycles, before the new window's
sixth group can arrive, so the queue never holds more than 8 groups. A
separate end word is written only while no other window waits, so a window
taken by a bank gets its first write within 4 cycles in every case. A cut
window with k written groups takes 4k write cycles, or 4k + 1 with an end
word, which is 8 to 29 against the 32 of a whole window.

Each record bank has 16 slots of 32 words. Word j of a slot holds sample j of
the window in bits [11:0] and window information in bits [31:12], packed from
bit 31 down in the order that the table lists the fields.

.. table:: Window information in bank words, bits [31:12]

   ========= ========================================================
   Word      Bits [31:12]
   ========= ========================================================
   0         shot timestamp [19:0]
   1         shot timestamp [31:20], line [7:0]
   2         line [11:8], column [9:0], zero [5:0]
   3         start group [11:0], zero [7:0]
   4         record's BASELINE [11:0], zero [7:0]
   5         horizontal mark [15:0], zero [3:0]
   6         vertical mark [15:0], zero [3:0]
   31        merged flag in bit 31, zero below (whole window only)
   end flag  one in bit 31, merged flag in bit 30, zero below
   others    zero
   ========= ========================================================

The end flag stands in word 4k - 1 or, as an end word, in word 4k of a cut
window with k written groups (k from 2 to 7), so always in one of words 7
to 28. The engine takes the first of words 7 to 30 whose bit 31 is set as
the window's end, reads every later word of the slot as ``BASELINE`` and
takes the merged flag from bit 30 of that word in place of word 31. Bit 31
of words 0 to 6 and 31 is never read as an end flag. The later words of the
slot are not written, so they hold an older window or, after reset, are
undefined. The detector writes one word per cycle into each bank. The
engine is told of a window one cycle after its last write, still reads all
32 words of the slot, and the slot is free again once it has.

5.3 Fit
-------

Let w(j), j = 0 to 31, be the window's samples and B the record's baseline.
The engine works on x(j) = w(j) - B, 13 bits signed. The templates are 16
signed 12-bit taps each: the coarse template Tc and eight phase templates
P0 to P7.

The coarse pass evaluates, for each lag L = 0 to 16,

    C(L) = sum over n = 0..15 of x(L + n) * Tc(n)

and takes L* as the smallest L with the largest C(L). The fine pass
evaluates, for p = 0 to 7,

    F(p) = sum over n = 0..15 of x(L* + n) * Pp(n)

and takes p* as the smallest p with the largest F(p). Both sums are exact in
30 bits signed.

The interpolation uses the neighbors Fm = F(p* - 1) and Fp = F(p* + 1), where
a neighbor outside 0 to 7 is replaced by F(p*)::

    n = Fp - Fm
    d = 2 * (2 * F(p*) - Fm - Fp)
    q = 0 if d = 0, else min(8, floor(16 * |n| / d))
    delta = q if n >= 0, else -q

The position in the window, in 1/128 sample, is
pos = 128 L* + 16 p* + delta, so a phase step is 1/8 sample and delta is in
1/16 of a phase step.

5.4 Fit result
--------------

The fit result is

- range = max(0, 512 W + pos), 24 bits, where W is the window's start group,
  so the range is counted in 1/128 sample from the start of the record;
- intensity = F(p*) shifted right arithmetically by 12 and clamped to 0 to
  4,095;
- the window's timestamp, line, column and merged flag.

5.5 Engine schedule
-------------------

Each engine holds 16 multipliers (13 by 12 bits) and a 16-input adder tree,
two pipeline stages each. It has two window stores used in turn: the next
window is read from the bank, one word per cycle, while the current one is
fitted. The coarse pass takes 17 cycles and the fine pass 8, through the same
array, and the interpolation divider works while the next window's coarse
pass runs. With a full bank an engine therefore delivers one result every 32
cycles, the time to read a window. Each engine keeps its own copy of the nine
templates. A template write reaches all engines at once.

5.6 Range ambiguity
-------------------

The motion compensator forms candidates r(k) = r + k * R_AMB for
k = 0 to N_CAND - 1, in 25 bits. Its neighbors are:

- previous line: columns c - 2 to c + 2 of line l - 1 (modulo 4,096), those
  that exist (0 to 1,023) and whose valid flag is set;
- current line: the three most recent decisions of line l, those whose column
  lies within c - 3 to c + 3.

A neighbor with range n votes for candidate k when ``|r(k) - n| <= TOLERANCE``.
The score of k is the number of votes (0 to 8). The chosen k is the smallest k
with the highest score, so a point with no neighbors takes k = 0. The resolved
range is r(k), held at 2^24 - 1 if it is larger.

Line tracking works as follows. At reset every valid flag is cleared and the
current line is 0. When a point of line l arrives and l differs from the
current line, then if l equals the current line plus 1 (modulo 4,096) the
valid flags of parity l mod 2 are cleared, otherwise both sets are cleared.
The three current-line registers are emptied and l becomes the current line.

The decision is written into the line buffer of parity l mod 2 at column c,
and the column's valid flag of that parity is set. It also enters the
current-line registers. A later echo in the same column overwrites the
earlier one in the line buffer, so the last echo of a column is the
previous-line neighbor of the next line, while the earlier echo votes for
the later one as a current-line neighbor.

Every point sees every earlier decision, however close behind its
predecessor it arrives. Decisions whose line-buffer write may not yet be
readable are forwarded into the previous-line window before the first
candidate test.

The line buffers are four 512 x 32 macros. Bank b = 2 (l mod 2) + c[9] holds
column c at address c[8:0] as the word {intensity[11:4], resolved range}.

5.7 Consistency recurrence
--------------------------

A point's decision is registered and reaches the next point's first candidate
test within 3 cycles, through the current-line registers. One candidate is
tested per cycle against all 8 neighbors, so 8 candidates and the recurrence
fit in the 10 cycles of one point. Line-buffer reads for the window and the
posted write of a decision lie outside the loop.

6. Angle Merge
==============

6.1 Encoder history
-------------------

``enc_ready`` rises at the fourth rising edge of ``core_clk`` after
``core_rst_n`` rises, one cycle after the core units leave reset. Each accepted sample
is stamped (section 4.3) and written to its axis's history, a ring of the 256
newest samples of that axis, held in two macros (angle and timestamp).

.. table:: Encoder history macros

   ======================== ===================
   Instance                 Contents
   ======================== ===================
   ``u_encoder_history[0]``  horizontal angle
   ``u_encoder_history[1]``  horizontal timestamp
   ``u_encoder_history[2]``  vertical angle
   ``u_encoder_history[3]``  vertical timestamp
   ======================== ===================

The angle merge counts the samples of each axis from reset in 16 bits, and
sample n of an axis is written at ring address n mod 256. The detector takes
both counts in the cycle after each record start, when they hold exactly the
samples stamped at or before the record's shot timestamp, and writes them
into every window of that record as its marks (bank words 5 and 6). A mark
is therefore the index of the first sample stamped after the shot. The
marks are kept with each window entry of a bank queue, the fit engines carry
them to their results and the collector passes them on, beside the fit
result and in its order.

Each axis keeps a cursor, the oldest retained sample not yet found at or
before the shot times searched so far, and walks it forward by one sample
per ring read, one read per cycle, comparing each stamp with ts. When the
ring drops the cursor's sample, the cursor moves on with it, so it never
lies behind the oldest retained sample. The search keeps the stamps and
angles of the two samples behind the cursor and of the first newer sample
that it read (p - 1, p and m), so that a later point of the same shot,
whose age limit may differ, needs no sample behind the cursor. In a point's load cycle the cursor jumps
to the sample with index M - 2, where M is the point's mark, which is
p - 1 of section 6.2. It jumps when the distance D = M - 2 - cursor index,
taken as a signed 16-bit number, is above 0 and no larger than the number
of written samples from the cursor on, and the shot is recent: the current
time less ts is below 16,384 cycles, so that fewer than 16,384 samples have
arrived since the mark and D is exact. The walk then reads p - 1, p and m as
before. Otherwise the walk goes on from the cursor, which gives the same
result more slowly, reading at most the 256 retained samples; that happens
only for a point that waited 16,384 cycles or more behind output
backpressure, or when p - 1 has left the ring. A point of a new shot spends 8 cycles in the search
stage and a point of the same shot 9, set by the divider, at every encoder
interval and record length, so the angle merge keeps one point per 10
cycles.

6.2 Interpolation
-----------------

Each point is tagged with both angles at its shot timestamp ts. The age limit
A is ``AGE_LIMIT`` as it stands when the point enters the angle merge. Per
axis, a sample is newer than the shot if its stamp t > ts. A newer sample with
t - ts >= A is ignored for that point in every case below, as if it had not
been received. The point waits until a newer sample exists or the
current time minus ts reaches A, whichever comes first, so the result depends
only on the stamps and never on when the point arrived.

Let p be the newest retained sample with t(p) <= ts and m the sample after
it, if that counts. Then:

.. table:: Angle cases, per axis

   =========================================== ============== =========================================
   Case                                        Status         Angle
   =========================================== ============== =========================================
   no sample received since reset              stale          0
   no retained sample with t <= ts             stale          angle of the oldest retained sample
   p and m exist                               interpolated   a(p) + ((a(m) - a(p)) * f) >> 16
   p exists, m does not, p - 1 retained        extrapolated   a(p) + ((a(p) - a(p-1)) * f) >> 16
   p exists, m does not, p is oldest retained  extrapolated   a(p)
   =========================================== ============== =========================================

The angle difference is a signed 32-bit number, the shift is arithmetic
(floor) and the sum wraps modulo 2^32. For interpolation
f = floor(2^16 (ts - t(p)) / (t(m) - t(p))). For extrapolation
f = floor(2^16 (ts - t(p)) / (t(p) - t(p-1))), held at 65,535 when
ts - t(p) >= t(p) - t(p-1). A radix-4 divider per axis computes f in 8 cycles.

6.3 Age limit
-------------

The history holds the 256 newest samples of each axis. A point's result is
independent of its arrival time as long as fewer than 255 samples of one axis
arrive after p before the point's search starts, so that p - 1 is still
retained. With ``pt_ready`` high, a window has at most 63 windows ahead of
it in the record banks and 8 in the engines' window stores, and the
collector, the angle merge and the fit add about 100 cycles, so its point
is searched at most about 1,000 cycles after the window's last sample,
which lies up to the record length in groups after the shot. The condition
therefore holds for every record length at encoder intervals of 21 cycles
or more, and at 8 cycles for records of up to about 1,000 groups. A later
echo of a longer record at a faster encoder, or a point held longer by
output backpressure, can find p overwritten, and is then flagged stale as
the table in section 6.2 gives.

``AGE_LIMIT`` is held at 400 cycles at most. A point that waits holds all
later points behind it, so at one point per 10 cycles about 40 points queue
behind the oldest, plus about 30 in the engines and the collector. They fit in
the 64 slots of the four record banks. Every point is therefore interpolated
whenever the encoder interval of each axis is below ``AGE_LIMIT``, and is
extrapolated at full rate otherwise.

7. Output
=========

``point_out`` holds up to 8 points. It offers beat 0 and then beat 1 of the
oldest point with ``pt_valid`` high. A beat moves in a cycle with
``pt_valid`` and ``pt_ready`` both high. Once ``pt_valid`` is high,
``pt_valid``, ``pt_last`` and ``pt_data`` hold their values until the beat
moves. Backpressure stalls the motion compensator, then the
angle merge, the collector and the engines, and a full record bank makes the
detector drop windows.

8. Memories
===========

Every SRAM is a ``sky130_sram_*_1rw1r`` macro behind ``sram_512x32`` or
``sram_256x32``. Port 0 writes and port 1 reads. Read data come after the
falling edge and are captured in a register beside the macro's pins, so a
read issued in cycle n delivers its data in cycle n + 2. A read of the word
written in the same cycle returns undefined data, and the users never issue
one.

.. table:: SRAM instances

   ============================ ===================================== ====================================
   Instances                    Macro                                 Contents
   ============================ ===================================== ====================================
   ``u_record_bank[0..3]``      ``sky130_sram_2kbyte_1rw1r_32x512_8``  16 window slots of 32 words
   ``u_line_buffer[0..3]``      ``sky130_sram_2kbyte_1rw1r_32x512_8``  resolved ranges by line parity and column
   ``u_encoder_history[0..3]``  ``sky130_sram_1kbyte_1rw1r_32x256_8``  angle and timestamp per axis
   ============================ ===================================== ====================================

9. Floorplan
============

9.1 Outline
-----------

The outline is an L: a bounding box of 1.5 : 1 whose northeast quarter is
notched out for the link PHY. With box width W = 1.5 H the L's area is
0.75 W H = 1.125 H^2. The L's area is the placed area over the utilization
target of 56%.

The macros alone take 3.039 mm2 (eight 512 x 32 macros of 683.1 x 416.54
um and four 256 x 32 macros of 479.78 x 397.5 um). The trial synthesis fixed
the first outline, and RTL freeze fixed the final one from the measured
area. The RTL was frozen at commit 5a607ae with 111,978 synthesized cells
(section 12). Its routed layout on the trial outline (run 11) measured
2.068 mm2 of standard cells, taps and buffers and 3.039 mm2 of macros,
5.107 mm2 in all, and that measured area sets the final outline as listed
below.

.. table:: Outline at RTL freeze

   ================================ ==========================
   Quantity                         Value
   ================================ ==========================
   measured placed area             5.107 mm2
   L area at 56%                    9.119 mm2 asked, 9.146 mm2
   bounding box                     4,278.0 x 2,850.6 um
   notch (northeast quarter)        2,139.0 x 1,425.3 um
   core inset                       9.2 um east and west,
                                    10.9 um north and south
   ================================ ==========================

Width and height are rounded to whole rows and ten sites, so the L is
0.3% over the area asked for.

9.2 Macro placement
-------------------

No macro is turned by a quarter turn, so each macro's met4 supply stripes stay
vertical under the horizontal met5 straps. Macros stand in rows along
horizontal edges and are mirrored where needed so that the read side faces
its consumer.

.. table:: Macro rows

   ============================ ====================================================== ==========================
   Macros                       Place                                                  Read side faces
   ============================ ====================================================== ==========================
   Record banks 0 and 1         west leg, along the north edge                         south, to engines 0 and 1
   Record banks 2 and 3         south leg, along the notch's south edge, starting      south, to engines 2 and 3
                                about 450 um east of the inner corner
   Line buffers 0 to 3          along the south edge, 0 and 1 west of the port group,  north, to the motion
                                2 and 3 east of it                                     compensator
   Encoder histories 0 to 3     2 x 2 block on the west edge above line buffer 0,      the channel between the rows
                                rows mirrored
   ============================ ====================================================== ==========================

Macros keep 60 um channels between them and at least 40 um to the outline on
every side with pins.

9.3 Logic regions and pins
--------------------------

The logic follows the data flow outward from the notch's inner corner. Each
unit is held in a fence of its own during placement, sized for the unit's
cells at half the fence's area, so that the buffers added later still fit.
Each unit's reset release register joins its fence. The fences are listed
below, and the units without one (the collector, the register bank and the
time counter) are placed freely between them. Record banks 0 and 1 end
140 um short of the notch, so that the channel between them lies over the
gap between engine 0 and engine 1, where the detector's writes reach the
banks' north pins.

.. table:: Logic regions

   =========================== ================ ===============================================================
   Unit                        Size (um)        Place
   =========================== ================ ===============================================================
   lane receive and deskew     L, 266 wide      around the inner corner, 30 um clear of the notch's edges
   echo detector               402 x 563        west of the lane fence and as tall as it
   engine 0                    731 x 682        the west leg below record bank 0, from the lane fence's top to
                                                the bank's read side
   engine 1                    793 x 682        below record bank 1, from the channel between the banks to the
                                                notch
   engines 2 and 3             1,080 x 462 each the south leg between record banks 2 and 3 and line buffers 2
                                                and 3, engine 3 at the east edge
   angle merge                 312 x 855        east of the encoder histories, as tall as their block
   motion compensator          559 x 622        the bend, between the angle merge and engine 2, above the
                                                point output
   point output                229 x 416        beside line buffer 1, above the south edge's port group
   =========================== ================ ===============================================================

The read registers of every SRAM stand at its ``dout1`` pins, outside the
fences. Lanes 0 and 1 enter on the notch's west edge and lanes 2 and 3 on
its south edge, each within 300 um of the inner corner, with each lane clock
beside its data. ``core_clk`` enters on the notch's south edge and
``test_clk`` on its west edge, each 8 um from the inner corner, and the five
clock muxes stand beside them in the corner. The encoder port is on the
west edge beside the encoder histories. The point, register, reset and scan
ports are on the south edge between line buffers 1 and 2.

9.4 Clock trees and power grid
------------------------------

The core tree must stay under 4.5 ns of insertion across both legs and
under 0.7 ns of skew. Each lane tree stays inside the corner region, under
3.5 ns of insertion and 0.5 ns of skew. Insertion and skew are measured
over the clock pins of registers, latches and SRAMs, at one corner at a
time and without the OCV derates, which the timing budget counts apart.

Every tree is built from its clock mux by the tree builder, with clock
buffers and inverters of size 16 only. The builder's load ratio of 1.2
lets the upper levels run with slower edges, so that the core tree needs 9
to 11 levels below its mux where it needed 11 to 14 with sizes 4 and 8 in
the list, and a bound of 0.25 ns on the sinks' slew at ss holds the clock
pins under the 150 ps that sign-off allows at tt. The ``clock_mux``
wrapper instantiates ``mux2_2``, and the flow gives the core mux the kit's
``mux2_8`` before the tree is built. The mux2_2 took 0.52 ns at ss, and its
slow edge slowed the root buffer and the levels below it, so the larger mux
brings every core sink about 0.25 ns earlier. The lane trees are short and
keep ``mux2_2``.

The lane muxes stand at the inner corner, and the core mux at the point from which the farthest core sink is
nearest in Manhattan distance, found from the sinks after global placement.
For this floorplan that point is the corner itself, with the farthest sink
2.8 mm away (run 25), against 4.2 mm to record bank 0's clock pins from the
middle of the south edge. The plan's trunk from a south-edge pin was built
and measured and came out 1.2 to 1.4 ns deeper than the tree builder's own
tree, so it is not used. In mode shift
``test_clk`` reaches all five muxes from its port buffer. The lane trees are
about 2 ns shorter than the core tree at ss, so a chain of delay cells on
the test clock's branch into the four lane muxes, chosen from the
difference of the built trees, clocks the lane registers close to the core
registers' mean in that mode. In mode shift the lane domains are timed as
one clock with the core, so that difference would otherwise be paid in
hold on the lane-to-core paths and in the port-register window of the lane
inputs. The functional lane clocks do not pass the chain: each runs from
its pin, at most 170 um from the corner, to its mux, so the lane trees stay
under 2 ns at ss, and the lane inputs' hold is repaired on the data side.

The tree builder places its buffers outside the fences. Once the tree is
built, every buffer whose sinks all lie in one fence joins that fence and
stands in the middle of its sinks, from the leaves up, so that a leaf net
spans its cluster of registers and not the way out of the fence. The first
buffer below a clock gate or a lane mux stays beside that cell instead,
so that the tree's strong buffer, and not the gate's or mux's weak output,
drives the net into the fence. A buffer that serves more than one fence
stays outside. The ECO stage gives any clock buffer the largest size where
its net's slew at a corner exceeds 0.45 ns, 90% of the 0.5 ns limit, and
otherwise holds every clock cell through its repairs. A clock leaf that
drives only scan lockup latches gets a clock delay cell in place of its
buffer where the latches would set the tree's early end and stay 0.8 ns
under its latest register. A clock gate whose registers all arrive more
than 0.62 ns before the latest register gets a clock buffer ahead of its
clock input. A leaf buffer whose sinks all belong to ``core_clk`` and whose
earliest sink arrives more than 0.62 ns before the latest register gets a
delay cell ahead of its input. The cell is the first of ``clkbuf_2``,
``clkbuf_1``, ``clkdlybuf4s15_1`` and ``clkdlybuf4s25_1`` (about 0.20,
0.24, 0.41 and 0.55 ns at ss) that brings the earliest sink past that
bound without making the leaf's latest sink the latest register. These
rules read the ECO stage's timing at ss with the OCV derates, so the 0.62
ns bound is about 0.56 ns without them.

``scan_en`` and ``scan_mode`` are constants in both modes' timing, so the
repairs would see no slew on their buffer trees, which sign-off's
electrical check reads all the same. In its first two rounds the ECO
stage therefore repairs slew and load once more with their case analysis
lifted and every other net held, to 70% of the limit. Its last round, whose
changes no later extraction reads, only steps up the size of a tree driver
whose net reads over 0.45 ns on the extraction. Every round takes a size-1
buffer or inverter of the trees whose net spans over 50 um to size 4, and
both trees keep their sizes through the area recovery.

The power grid uses met1 rails, met4 vertical straps and met5 horizontal
straps, with met5 straps across every SRAM. Signals route on met1 to met4.
For the IR analysis each rail is fed only at its strap ends on the L's
outline. The drop limit is 3% of 1.8 V, which is 54 mV.

9.5 Spare cells
---------------

The layout carries islands of spare cells, so that a later
fix can be made in the metal layers alone. Each island holds the cells that
a fix of a few gates and up to two flops needs in the control paths of this
design. The kinds of change that the mix is drawn from are listed below.

.. table:: Spare mix

   ============================ ============================================================= ===================
   Change                       Example                                                       Spares
   ============================ ============================================================= ===================
   register bank decode         one more address or strobe term in a write enable             NAND2 (2), NOR2,
                                                                                              inverters (2)
   deskew and lane-state flags  a flag that a set and a clear update, as release 1.2's        AO21, inverter,
                                underflow flag (flag and not clear, or set)                   resettable flop
   point output handshake       a valid qualified by a hold or a ready, or one more stage     OA21, MUX2, flop
   motion compensator decision  a select between two candidates or a compare term             MUX2, NAND2, NOR2
   long or late net             a load moved off a long net, or a wire of a few hundred um    buffer
   ============================ ============================================================= ===================

Every island therefore holds two inverters, two NAND2, one NOR2, one AO21,
one OA21, one MUX2, one buffer, two flops with an asynchronous active-low
reset (dfrtp) and one tie cell (conb_1), 12 cells and 121.4 um2. The tie cell
gives a constant 1 as well as the 0 that ties the island. An exclusive OR is
left out, since the OA21 with a NAND2 forms one (A or B, and not both).
Gates of three or more inputs are left out, since two of the island's
gates form each. Latches, clock gates and scan flops are left out. A clock
gate off the built trees would unbalance them, which a metal-only change
cannot repair, and a scan flop would need its chain stitched again. A fix
that uses a spare flop leaves that flop outside the scan chains.

Each spare must drive a few hundred um of wire. Its output must stay under
the 0.5 ns maximum transition at ss with an input slew of 0.2 ns. The load at
that limit is read from the slow corner's Liberty, and the wire length from
the flow's signal wire capacitance of 0.18 fF/um, after 5 fF of pins.

.. table:: Spare drive at ss

   ============ ========== ========== =============================================
   Cell         Load (fF)  Wire (um)  Note
   ============ ========== ========== =============================================
   inv_2        68.8       351        inv_1: 40.0 fF, 193 um
   nand2_2      59.7       301
   nor2_4       47.6       235        nor2_2: 26.9 fF, 121 um
   a21o_2       63.9       324        in place of a21oi_2: 23.8 fF, 104 um
   o21a_2       59.4       300        in place of o21ai_2: 24.1 fF, 105 um
   mux2_2       60.1       303
   buf_2        64.4       327
   dfrtp_2      65.1       331
   ============ ========== ========== =============================================

The AOI21 and OAI21 of drive 2 reach only about 100 um, because of their
series stacks, so the islands take the AND-OR and OR-AND cells with an
output stage instead, and an island's inverter gives the inversion where a
fix needs it. The NOR2 is taken at drive 4 for the same reason.

The count starts from 1% of the design's placed standard cells (taps,
fill and spares aside), 168,863 cells in run 90, so 1,689 cells or 141
islands of 12. Every design cell must lie within 250 um, Manhattan, of the
centre of an island, taken as the centre of the box of its cells. The
fences' cells are dense, and their share of the islands covers them
several times over. The channels hold 10,491 cells, 6.2% of the design, in
thin lines along the macros and the die's edges (the south edge, the
record banks' channels and the notch), and the reach alone needs about 47
islands there where their share is 9. The channels therefore keep the
islands that the reach needs, the fences share the rest in proportion to
their cells, and islands are added where the reach still falls short. The
plan aims at 240 um to leave room for the packing. In run 90 the result is
161 islands and 1,932 spare cells, 1.1% of the design's cells and 19,540
um2, which raise the utilization over the L from 55.60% to 55.82%, with
the worst reach 239.0 um.

The islands of each unit in run 90 are listed below. Of the 20 islands
added for the reach, 18 stand in the channels and one each in engines 2
and 3.

.. table:: Islands by unit, run 90

   ======================== ========== ========== ==========
   Unit                     Cells      Allotted   Islands
   ======================== ========== ========== ==========
   engines 0 to 3, each     24,663 to  13 to 22   13 to 23
                            25,414
   motion compensator       19,381     10         10
   angle merge              17,227     9          9
   echo detector            10,163     6          6
   lanes and deskew         8,564      5          5
   point output             2,831      2          2
   channels                 10,491     47         65
   ======================== ========== ========== ==========

The allotted islands are those of the plan's second pass, in which the
channels keep the 47 islands that the first pass needed for the reach.

Within each fence and within the channels, k-means on the cells' places
sets the islands' centres. An island's cells take the free sites nearest
its centre, inside its fence or outside every fence in the channels, at
least 5 um from any clock-tree cell and 10 um from any Gray pointer wire,
and never under a clock wire or via on li1 or met1, since the clock nets
are held fixed when the tie nets are routed. No start cell moves. Each
tie cell keeps one free site on either side, as the flow's tie cells do.

Every input of a spare is tied to its island's tie net, driven by the tie
cell's LO output, so the gates hold constant outputs and the flops hold
reset with clock and data low. Outputs stay open, and no spare touches a
net of the design. Cells are named ``spare_NNN_KIND`` and tie nets
``spare_NNN_tie_lo``, with NNN the island's number and KIND one of
``inv_0``, ``inv_1``, ``nand2_0``, ``nand2_1``, ``nor2``, ``ao21``,
``oa21``, ``mux2``, ``buf``, ``flop_0``, ``flop_1`` and ``tie``. A
metal-only change cuts a spare's input from the tie net and wires it into
the fix. The island map in the hand-off views gives each island's place,
unit and cells.

10. Timing Budgets
==================

The slow corner is ss, 1.60 V, 100 C with 5% OCV and 0.3 ns of setup
uncertainty. The budget of a register-to-register path between the two legs
is derived below.

.. table:: Cycle budget at ss

   ================================================== ==========
   Item                                               ns
   ================================================== ==========
   period                                             10.0
   setup uncertainty                                  -0.3
   clock-to-output and setup of the flip-flops        -0.9
   clock skew, at most                                -0.7
   OCV on the unshared clock paths (5% of 2 x 4.5 ns) -0.45
   left, before the 5% data derate                    7.65
   left for logic and wire (7.65 / 1.05)              about 7.3
   ================================================== ==========

The RTL aims at 6 ns of logic per stage after the trial placement. The
hazards of the design and their budgets are listed below.

.. table:: Timing hazards

   ========================================= ================================================================
   Hazard                                    Budget and measure
   ========================================= ================================================================
   SRAM read data after the falling edge     capture register at the dout pins; about 3.8 ns remain after the
                                             10% derate of a typical-only view
   SRAM address slew limit of 0.04 ns        registers beside the pins; the pins are listed as macro pins
                                             whose limit no cell meets
   13 x 12 multiply and 16-input sum         two pipeline stages each
   consistency recurrence                    local registers, 3 cycles from decision to the next first test
   detector to record banks, up to 2.5 mm    registered at both ends
   engine results to the collector           registered at both ends
   lane input hold against the pin           short lane trees, capture registers at the pins
   Gray pointer spread, 8 ns bound           source and first synchronizer stage in the corner region
   ========================================= ================================================================

Every crossing between a lane clock and the core is bounded by
``set_max_delay -ignore_clock_latency 8.0`` with ``set_false_path -hold``.
The bit-to-bit arrival spread of every Gray pointer bus must stay within
1.5 ns at both corners.

After the tree the flow repairs setup to 0 ns and hold to 0.05 ns on
estimated wires, and the global route's estimates are not repaired. The
ECO stage repairs slew, setup and hold on parasitics extracted with
sign-off's rules, in both modes at ss, tt and ff, with 0.05 ns of setup
and hold margin above the SDC's uncertainties and slew repaired to 80% of
its limit. Hold is repaired to its
margin only, and ends that already meet it get no delay cells.

11. Verification
================

The Python reference model follows this specification bit for bit and
produces the bench's cases. The self-checking top-level testbench is written
from this specification and the interface description. Its runs are listed
below.

.. table:: Bench runs

   ===================== ==================================================================================
   Run                   Purpose
   ===================== ==================================================================================
   ``workload``          echoes offered faster than one per 10 cycles; ``FIGURE cycles_per_point``, the
                         larger of two segments, each with the output backlogged over at least 1,000
                         points: 16-group records with the encoder every 97 and 211 cycles, and 400-group
                         records with the encoder every 8 cycles per axis; delivered plus dropped equals
                         offered; the activity for power
   ``sustained``         one echo per 10 cycles with zero loss; encoder intervals inside the limit
   ``ebuf``              40,000 cycles at +/-200 ppm with up to six words of skew, in three setups
   ``lane_reset``        each lane reset alone in mid-traffic; an access in the first cycle after it
   ``core_reset``        the core reset alone in mid-traffic; an access in the first cycle after it
   ``reset_sweep``       every reset at its minimum length, alone and together, from a random start and in
                         each cycle of a lane-to-core transfer
   ``registers``         accesses that meet on one address or resource
   ``encoder_limits``    encoder intervals beyond the interpolation limit, stale shots; then 150 records
                         of 400 groups at one echo per 10.34 cycles with the encoder every 8 cycles per
                         axis, with no window dropped
   ``scan_lines``        sparse, dropped and two-echo scan lines, skipped lines, the first line after reset
   ``merge``             two-echo records at every separation from 1 to 40 samples
   ``backpressure``      point-port backpressure and a full record bank
   ``limits``            lost alignment words on each lane, noise windows at threshold 1 with both fit
                         clamps, two triggers in one sample group
   ===================== ==================================================================================

``registers`` underflows each lane in mid-traffic by stopping its clock
behind idle words, clears the flags by each write of the change, sweeps a
clearing write across an underflow, clears a lane during its reset, and
keeps an overflow through a write of all ones. ``core_reset`` presents a
clearing write during a core reset and in the first cycle after it. The
exact cycle of an underflow is hidden behind the lane synchronizers, so a
unit bench of ``lane_deskew`` (``tests/units``) checks the flag cycle by cycle
against its fill and clear inputs, the set-wins rule included. A model of
each lane's buffer makes the fills follow the deskew's own pops, and the
bench also takes two lanes down while aligned and clears a flag during the
flush that follows.

The top-level bench also has a run at ``NUM_ENGINES`` = 1
(``single_engine``), made on a copy of the RTL with that count, since
sign-off's bench sets no parameter. Its first segment has 42 record pairs
whose first window runs 1 to 5 groups past its record's end, followed after
30 to 10,000 idle words by a record that triggers in group 0, 2 or 4. Its
second segment has 54 such pairs, with the window 1, 3 or 5 groups past the
end, 30 or 300 idle words, and a second record whose two echoes lie 34, 40
or 48 groups apart, the first in group 0, 2 or 4, and 15 chains of five
short records after a cut window. No window may be dropped, and every point
equals the model's.

A unit bench of the lane receive, the deskew, the time counter and the
detector (``tests/units``) pins the shot timestamp to the cycle after the
alignment pop (section 4.3) and the order in which a lane writes its two
held words and the next word after its clock stops and restarts (section
4.1), and the single write that follows a lane reset.

12. Sizing
==========

``NUM_ENGINES`` is set once at the trial synthesis, within 1 to 5, to the
count nearest the planned size that keeps one point per 10 cycles and one
record bank per engine. Below 4 the engines cannot sustain the point rate:
three finish an echo every 10.7 cycles. At 5 a fifth record bank is added,
which the floorplan has no row for. The design therefore has four engines,
and the planned size is their count of record, 111,978 synthesized cells
at RTL freeze. The counts of each value tried are kept with the runs.

From the freeze at commit 5a607ae on, every RTL change needs a reason from a
report, a review finding or a failing test.
