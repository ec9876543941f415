..
   -------------------------------------------------------------------------
   interface.rst : ports, protocols and registers of Waxwing-KRP
   -------------------------------------------------------------------------

============================
Waxwing-KRP Interface
============================

1. Ports
========

The ports of ``waxwing`` are grouped by interface. Every input is sampled on
the rising edge of its clock, and every output is driven from a register.

.. table:: Ports

   ======================== ===== ======= ============ ===================================================
   Port                     Dir   Width   Clock        Description
   ======================== ===== ======= ============ ===================================================
   ``core_clk``             in    1                    core clock, 100 MHz
   ``core_rst_n``           in    1                    core reset, active low, asynchronous assertion
   ``lane_clkN``            in    1                    lane N clock, 100 MHz +/-200 ppm (N = 0 to 3)
   ``lane_rst_nN``          in    1                    lane N reset, active low, asynchronous assertion
   ``lane_dataN``           in    16      lane_clkN    lane N word (specification, section 2.1)
   ``enc_valid``            in    1       core_clk     encoder sample offered
   ``enc_data``             in    64      core_clk     encoder word (specification, section 2.3)
   ``enc_ready``            out   1       core_clk     encoder sample accepted when high with enc_valid
   ``pt_valid``             out   1       core_clk     point beat offered
   ``pt_last``              out   1       core_clk     0 for beat 0, 1 for beat 1
   ``pt_data``              out   64      core_clk     point beat (specification, section 2.4)
   ``pt_ready``             in    1       core_clk     point beat taken when high with pt_valid
   ``reg_req``              in    1       core_clk     register request
   ``reg_write``            in    1       core_clk     1 write, 0 read
   ``reg_addr``             in    16      core_clk     byte address; bits [1:0] are ignored
   ``reg_wdata``            in    32      core_clk     write data
   ``reg_ack``              out   1       core_clk     request completed
   ``reg_rdata``            out   32      core_clk     read data, valid while reg_ack is high
   ``test_clk``             in    1                    scan shift clock, 25 MHz
   ``scan_mode``            in    1                    selects test_clk on every clock root, bypasses reset synchronizers
   ``scan_en``              in    1       test_clk     scan shift enable, clock gates' test enable
   ``scan_in``              in    8       test_clk     scan chain inputs
   ``scan_out``             out   8       test_clk     scan chain outputs
   ======================== ===== ======= ============ ===================================================

In functional use ``scan_mode`` and ``scan_en`` are held low. ``scan_out``
is defined only in mode shift. In functional use each bit shows the last
register of its chain in the layout and is driven low in the RTL, so its
value must not be relied on.

2. Port Timing
==============

The budgets below are the specification's. Core-interface budgets count from
the mean clock arrival at the block's registers. Lane budgets count from the
lane clock at its pin.

.. table:: Port budgets, mode func

   ============================ =================================== ===========================
   Interface                    Inputs                              Outputs
   ============================ =================================== ===========================
   Lane N                       valid 1.2 ns min, 4.5 ns max after  none
                                ``lane_clkN`` rises at the pin
   Encoder (``enc_*``)          5.0 ns                              5.0 ns
   Point (``pt_*``)             4.0 ns                              4.0 ns
   Register (``reg_*``)         5.5 ns                              5.5 ns
   ============================ =================================== ===========================

In mode shift every port has 10 ns of the 40 ns period outside the block
each way, counted from the mean arrival of ``test_clk`` at the registers:
an input may change up to 10 ns after that edge, and an output is valid
10 ns before the next one. Every port is driven by a
``sky130_fd_sc_hd__buf_4`` and loaded with 20 fF.

3. Protocols
============

3.1 Encoder stream
------------------

A sample moves in a cycle in which ``enc_valid`` and ``enc_ready`` are both
high. ``enc_ready`` rises at the fourth rising edge of ``core_clk`` after
``core_rst_n`` rises, one cycle after the core units leave reset, and stays
high while ``scan_mode`` is low until the next core reset, so the stream
never waits in normal operation. A sample offered before ``enc_ready`` rises
is not taken and must be held until it does.

3.2 Point stream
----------------

A beat moves in a cycle in which ``pt_valid`` and ``pt_ready`` are both high.
Beat 0 of a point always precedes its beat 1, and the two beats of a point
are never separated by a beat of another point. Once ``pt_valid`` is high,
``pt_valid``, ``pt_last`` and ``pt_data`` hold their values until the beat
moves. The receiver may
hold ``pt_ready`` low for any time. Backpressure then fills the 8-point
queue, stalls the processing pipeline and finally the record banks, after
which the detector drops new windows and counts them in ``DROPPED``. No point
that has been dispatched to an engine is lost.

3.3 Register port
-----------------

The master raises ``reg_req`` together with ``reg_write``, ``reg_addr`` and,
for a write, ``reg_wdata``, and holds all of them until it sees ``reg_ack``
high. The block registers these inputs at its pins before it decodes them,
so ``reg_ack`` rises for exactly one cycle in the second cycle after the
first one in which the request is present. ``reg_rdata`` carries the read
data in that cycle (zero for a write). The request is complete in the
acknowledge cycle. The master may present the next request in the following
cycle, so back-to-back requests complete every third cycle.

A write takes effect at the rising edge that raises ``reg_ack``. A read
returns the register as it stood in the cycle before the acknowledge cycle,
which is the cycle in which the block decodes the request. A counter read
therefore includes every event of the cycles before that one and none of
that cycle or later ones. ``POINTS``, ``RECORDS`` and ``ALIGN_ERRORS`` are
the exception. ``POINTS`` counts a point in the cycle after its beat 1 moves.
``RECORDS`` counts a record in the cycle after its alignment words are
popped, which is its shot timestamp cycle, and ``ALIGN_ERRORS`` counts an
alignment loss in the cycle after it. A read therefore includes those events
at least two cycles before the decode cycle. ``STATUS.aligned``, which the
pop sets, already reads 1 in the cycle in which ``RECORDS`` has not yet
counted the record.

While the core is in reset ``reg_ack`` stays low and requests are not
decoded. A request that is present when ``core_rst_n`` rises, or in the first
cycle after, is held until the core leaves reset and is then acknowledged
normally, in the fifth cycle after the release. Lane resets do not
affect the register port.

4. Registers
============

The registers are 32 bits wide at byte addresses. Bits not listed read 0 and
ignore writes. An address that is not listed reads 0, ignores writes and is
acknowledged like any other.

.. table:: Register map

   ================= ================ ====== ============ ==============================================
   Address           Name             Access Reset        Fields
   ================= ================ ====== ============ ==============================================
   0x0000            ``ID``           RO     0x574B5250   block identifier
   0x0004            ``CONTROL``      RW     0            [0] run
   0x0008            ``STATUS``       RO/W1C see below    see below
   0x000C            ``BASELINE``     RW     0            [11:0] sample baseline
   0x0010            ``THRESHOLD``    RW     0            [11:0] trigger threshold above baseline
   0x0014            ``N_CAND``       RW     1            [3:0] candidates per point, 1 to 8
   0x0018            ``R_AMB``        RW     0            [19:0] ambiguity interval, 1/128 sample
   0x001C            ``TOLERANCE``    RW     0            [15:0] vote tolerance, 1/128 sample
   0x0020            ``AGE_LIMIT``    RW     400          [15:0] encoder wait limit, core cycles
   0x0040            ``ECHOES``       RO     0            windows opened, dropped ones included
   0x0044            ``DROPPED``      RO     0            windows dropped at dispatch
   0x0048            ``MERGED``       RO     0            triggers merged into an open window
   0x004C            ``POINTS``       RO     0            points whose beat 1 has moved
   0x0050            ``RECORDS``      RO     0            records started (alignment words popped)
   0x0054            ``ALIGN_ERRORS`` RO     0            alignment losses in the aligned state
   0x0058            ``TIME``         RO     0            time counter
   0x0400 to 0x063C  ``TEMPLATE``     WO                  [11:0] one template tap, signed
   ================= ================ ====== ============ ==============================================

The counters are 32 bits wide and wrap. A write of 0 to ``N_CAND`` stores 1
and a write above 8 stores 8. A write above 400 to ``AGE_LIMIT`` stores 400.
The clamps apply to the field, after the bits above it are dropped, so a
write of 0x10 to ``N_CAND`` stores 1. Reads return the stored value.

The fields of ``STATUS`` are listed below.

.. table:: STATUS fields

   ========= ================== ======== ===========================================================
   Bits      Name               Access   Meaning
   ========= ================== ======== ===========================================================
   [3:0]     lane_up            RO       lane N is out of reset, as the core sees it
   [4]       aligned            RO       deskew is in the aligned state
   [11:8]    overflow           RO       lane N lost a word; cleared by a reset of the lane or core
   [15:12]   underflow          W1C      lane N ran empty while aligned; cleared by a core reset, and
                                         from release 1.2 also by a write of 1 (RO in release 1.1)
   [16]      template_error     W1C      a template write was ignored
   [17]      engines_idle       RO       no window is held in any record bank or engine
   ========= ================== ======== ===========================================================

After a core reset ``STATUS[31:4]`` reads 0x0002000 (``engines_idle`` 1 and
every flag 0).

Writing 1 to a W1C bit clears it at the rising edge that raises ``reg_ack``,
and writing 0 leaves it unchanged. If the event that sets the bit occurs in
the write's decode cycle, the set wins and the bit reads 1 afterwards.

In release 1.1 the ``underflow`` bits ignore writes and are cleared only by a
core reset. From release 1.2 a write of 1 to bit 12+N clears lane N's
``underflow`` bit, so software can clear the record of a lane that it has
recovered by a lane reset without resetting the core. The bit is set in every
cycle in which lane N is empty while deskew is aligned, so it reads 1 again
after a clear as long as the lane stays empty. An underflow follows the
lane's words through the elastic buffer's synchronizers, so at the ports its
cycle is known only to within about three core cycles. For a clearing write
that falls within that window of an underflow either outcome can be seen. A
lane reset never sets the bit.

Software that clears ``template_error`` should write 0x00010000, because from
release 1.2 a write of all ones also clears the ``underflow`` bits. The two
releases return the same ``ID`` and cannot be told apart at the ports. The
other bits of ``STATUS`` behave the same in both releases. ``overflow``
stays cleared by a reset of the lane or the core only, because it is held in
the lane's clock domain and a clear from the register port would need a
further crossing.

5. Templates
============

Tap n of template t is written at address 0x0400 + 4 (16 t + n), where
t = 0 is the coarse template and t = 1 to 8 are phase templates 0 to 7. Each
write reaches every engine in the same cycle. Template reads return 0.

A template write is taken only while ``CONTROL.run`` is 0 and
``STATUS.engines_idle`` is 1. Otherwise it is acknowledged, ignored, and sets
``STATUS.template_error``. A window counts as held from the cycle after its
last word is written into its record bank, so a template write taken while
the detector is still writing a window applies to the whole fit of that
window. A fit therefore never uses a mix of old and new taps.

6. Requests That Meet
=====================

The outcome of each case in which requests or events meet on one register or
resource is given below.

.. table:: Meeting requests

   =========================================== ===============================================================
   Case                                        Outcome
   =========================================== ===============================================================
   template write during a fit                 ignored, ``template_error`` set (section 5)
   ``CONTROL``, ``BASELINE``, ``THRESHOLD``    taken at the next record start; the record in progress
   written mid-record                          keeps the values it started with. A write applies to a record
                                               if its acknowledge cycle is no later than the record's shot
                                               timestamp cycle, the cycle after its alignment words are
                                               popped. A later write applies from the next record.
   ``N_CAND``, ``R_AMB``, ``TOLERANCE``        each point uses one consistent set, taken when it enters the
   written mid-line                            motion compensator; points already inside keep the old set.
                                               Which point is the first with the new set is free, but every
                                               later point also uses it.
   ``AGE_LIMIT`` written while points wait     taken when a point enters the angle merge; the same rule as
                                               the line above
   counter read while it counts                count of the cycles before the decode cycle (section 3.3)  
   counter event in the acknowledge cycle      counted; seen by the next read
   ``STATUS`` W1C write while an error occurs  the new error wins: the bit reads 1 afterwards
   ``STATUS`` write of 1 to bit 12+N while     release 1.2: the underflow wins, the bit reads 1 afterwards.
   lane N underflows                           Release 1.1: the write is ignored, the bit reads 1
   ``STATUS`` write during a core reset        not acknowledged while the core is in reset; a request still
                                               held when the core leaves reset is then taken (section 3.3)
   ``STATUS`` write of 1 to bit 12+N during    release 1.2: taken, and the bit reads 0 afterwards, since a
   a lane reset of lane N or in hunt           down lane or the hunt state never sets it
   register access in the first cycle after    held until the core leaves reset, then completed normally
   ``core_rst_n`` rises                        (section 3.3)
   register access during a lane reset         completed normally; ``lane_up`` shows the lane down
   point port held off by ``pt_ready``         beats hold; no dispatched point is lost (section 3.2)
   encoder sample during a core reset          not taken; ``enc_ready`` is low
   two echoes in one column                    both are delivered; the later one is the previous-line
                                               neighbor of the next line
   =========================================== ===============================================================

7. Scan Shift
=============

Mode shift loads and unloads the 8 scan chains through ``scan_in`` and
``scan_out`` on ``test_clk``. It is entered and left in the order below.

.. table:: Scan shift sequence

   ====== ==========================================================================================
   Step   Action
   ====== ==========================================================================================
   1      ``core_rst_n`` and every ``lane_rst_nN`` are high, and stay high until step 5
   2      with ``test_clk`` low, ``scan_mode`` rises, then ``scan_en`` rises
   3      ``test_clk`` runs at up to 25 MHz; ``scan_in`` is sampled and ``scan_out`` changes on its
          rising edge, with the budgets of section 2
   4      with ``test_clk`` low, ``scan_en`` falls, then ``scan_mode`` falls
   5      ``core_rst_n`` and every ``lane_rst_nN`` are held low for at least their minimum length
          before functional use
   ====== ==========================================================================================

While ``scan_mode`` is high every clock root is ``test_clk`` and every reset
synchronizer passes its reset port unchanged, so a reset port that fell
during a shift would clear its registers at once. The resets are therefore
held high for the whole shift, and their timing is not checked in mode
shift. The clock muxes switch without a glitch guard, so the register state
is undefined after each change of ``scan_mode``, and step 5 is needed
before the block is used again. From step 2 until ``core_rst_n`` rises in
step 5 the output registers carry chain data: ``pt_valid``, ``enc_ready`` and
``reg_ack`` can be high, so the SoC must ignore every output and hold
``enc_valid`` and ``reg_req`` low over that time. The ``TEMPLATE`` taps have
no reset and hold chain data after a shift, so they must be written again
before the next fit. Every chain begins and ends on a core
register, so ``scan_in`` and ``scan_out`` are timed against the core tree.
