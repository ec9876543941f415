..
   -------------------------------------------------------------------------
   integration.rst : integration notes of Waxwing-KRP for the SoC
   -------------------------------------------------------------------------

=============================
Waxwing-KRP Integration Notes
=============================

Waxwing-KRP is delivered to the total station SoC as one hardened, flat
sky130hd block named ``waxwing``. It holds four fit engines and 12 SRAM
macros, runs its core on ``core_clk`` at 100 MHz and takes four recovered
lane clocks from the link PHY. The SoC receives its GDS, netlists, SPEF,
stand-alone SDCs for modes ``func`` and ``shift``, a LEF abstract, six
Liberty timing models and a map of the spare cells.

These notes describe release 1.5, the layout of run 90. The views are
written by ``make views`` into ``build/handoff/``, and the abstract, the
SDCs, the timing models and the island map are committed in ``handoff/``.
Every figure below is from run 90's final layout. Timing and slew are those
of its spare stage, the last stage of the flow, on an extraction with
sign-off's rules. What the earlier releases differ in is given in section
10.

1. Outline and Pins
===================

1.1 Outline
-----------

The block is an L. Its bounding box has the origin at the southwest corner,
and its northeast quarter is a notch that is left to the link PHY. The inner
corner of the notch is the centre of the box. The specification rounds the
box to 4,278.0 x 2,850.6 um (Waxwing-KRP Block Specification, section 9.1).
The figures in the table below are those of the abstract and of the flow's
outline, which agree.

.. table:: Outline

   ============================ ==========================================================
   Quantity                     Value
   ============================ ==========================================================
   bounding box                 4,278.00 x 2,850.56 um
   notch                        2,139.00 x 1,425.28 um, (2,139.00, 1,425.28) to
                                (4,278.00, 2,850.56)
   inner corner                 (2,139.00, 1,425.28)
   L area                       9.146 mm2
   core rows                    9.20 um inside the outline east and west, 10.88 um
                                north and south
   macros                       at least 40 um from each outline edge that has pins
   ============================ ==========================================================

The abstract's ``SIZE`` is the bounding box, because a LEF macro is a
rectangle. The notch holds no pin, obstruction or other shape on any layer
of the abstract. The L is not described by an ``OVERLAP`` shape, so a
placer that checks macro overlap by the box will treat the notch as taken.
In the layout the die is the box, and the notch is closed to cells, wires
and grid by the rows, a placement blockage and routing obstructions. The
flow's final step drops the routing obstructions from the DEF, and no net
is wired in the notch in run 90.

1.2 Pins
--------

Each signal pin stands at the edge where the floorplan put it, with its
outer side on that edge and the rest of the shape inside the L. Pins on the
horizontal edges are met2 shapes of 0.14 x 0.49 um, and pins on the vertical
edges are met3 shapes of 0.80 x 0.30 um. The pitch is 4.14 um. The
abstract holds 169 signal pins on the south edge, 66 on the west edge, 37
on the notch's west edge and 37 on its south edge. No signal pin stands on
the north edge, the east edge or in the notch.

The pin groups are listed below. A position is the centre of the pin along
its edge, as x on the south edges and as y on the west edges.

.. table:: Pin positions

   ============== ================================================ ============== ====== ======================
   Group          Ports, in order along the edge                   Edge           Layer  Span (um)
   ============== ================================================ ============== ====== ======================
   lane 0         ``lane_rst_n0``, ``lane_data0[15:8]``,           notch west     met3   y 1,445.34 to 1,515.38
                  ``lane_clk0``, ``lane_data0[7:0]``, going north
   lane 1         the same for lane 1, going north                 notch west     met3   y 1,532.38 to 1,602.42
   lane 3         the same for lane 3, going east                  notch south    met2   x 2,159.01 to 2,229.39
   lane 2         the same for lane 2, going east                  notch south    met2   x 2,245.95 to 2,316.33
   core clock     ``core_clk``                                     notch south    met2   x 2,147.05
   test clock     ``test_clk``                                     notch west     met3   y 1,433.10
   encoder        ``enc_ready``, ``enc_valid``,                    west           met3   y 809.54 to 1,078.82
                  ``enc_data[63:0]``, going north
   register port  ``reg_req``, ``reg_write``, ``reg_addr[15:0]``,  south          met2   x 1,791.47 to 2,130.95
                  ``reg_wdata[31:0]``, ``reg_ack``,
                  ``reg_rdata[31:0]``, going east
   core reset     ``core_rst_n``                                   south          met2   x 2,135.09
   scan           ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,    south          met2   x 2,139.23 to 2,209.61
                  ``scan_out[7:0]``, going east
   point          ``pt_ready``, ``pt_valid``, ``pt_last``,         south          met2   x 2,213.75 to 2,486.53
                  ``pt_data[63:0]``, going east
   ============== ================================================ ============== ====== ======================

Each lane group begins with its reset on the side nearer the inner corner,
and its clock stands in the middle of its data. Lanes 0 and 3 begin 20 um
from the corner, and lanes 1 and 2 follow them after a gap of three
pitches. The encoder group is centred on the channel between the two rows
of encoder-history SRAMs. The south group lies between line buffers 1 and
2, below the inner corner.

2. Supplies
===========

The block has one supply domain at 1.8 V, with the power net ``VDD`` and
the ground net ``VSS``. The SRAMs' supply pins (``vccd1``, ``vssd1``) and
the cells' supply and well pins are joined to these two nets inside the
block. The grid consists of met1 rails, vertical met4 straps at a pitch of
27.14 um and horizontal met5 straps at a pitch of 27.2 um, with the met5
straps running on across each SRAM.

The grid must be fed at the ends of its met5 straps on the outline, where
the SoC's ring meets them. These strap ends are the supply pins of the
abstract. Each is a met5 shape of 10 x 1.6 um, the first 10 um of its strap,
and the straps of ``VSS`` and ``VDD`` alternate every 13.6 um. The edges
that carry them are listed below. The south edge, the north edge and the
notch's south edge carry no supply pin.

.. table:: Supply pins

   ============================= ============== ============ ============ =========================
   Edge                          x (um)         ``VDD``      ``VSS``      y (um)
   ============================= ============== ============ ============ =========================
   west edge                     0 to 10        104          104          23.68 to 2,840.48
   east edge of the south leg    4,268 to 4,278 51           52           23.68 to 1,412.48
   west edge of the notch        2,129 to 2,139 53           52           1,424.48 to 2,840.48
   total                                        208          208
   ============================= ============== ============ ============ =========================

The IR analysis feeds each rail only at these strap ends. The block is one
flat level and takes the whole drop budget of 3% per rail, which is 54 mV
at 1.8 V (Waxwing-KRP Block Specification, section 9.4). The budget is
counted from the strap ends, so none of it is left for the SoC's ring and
grid up to them.

Sign-off measures the drop with each rail fed only at its 208 strap ends,
at the power of the bench's workload in mode ``func`` at tt. In run 90 the
block drew 305.7 mW, and the worst static drop was 12.0 mV (0.66%) on
``VDD`` and 12.2 mV (0.68%) on ``VSS``.

Each SRAM is counted in power and drop at its typical Liberty power plus
5 mW (section 7), so both figures are estimates. The activity comes from a
simulation without cell delays, which leaves glitch power out.

3. Clocks
=========

3.1 Entry
---------

Each clock tree is built from a clock mux that selects ``test_clk`` while
``scan_mode`` is high (Waxwing-KRP Block Specification, sections 3.1 and
9.4). The clock pins and the muxes stand at the notch's inner corner, from
which the core tree reaches both legs of the L. The entries are listed
below.

.. table:: Clock entry

   ============== ============ ================================== ====================================================
   Clock          SDC period   Pin                                Root
   ============== ============ ================================== ====================================================
   ``core_clk``   10.000 ns    notch south edge, x 2,147.05,      core mux (``mux2_8``) at the point from which the
                               8 um east of the corner            farthest core sink is nearest, placed at (2,140.0,
                                                                  1,399.8) before legalization in run 90
   ``lane_clk0``  9.998 ns     notch west edge, y 1,482.74        lane mux (``mux2_2``) in a column at x 2,128.0, y
                                                                  1,406.0 to 1,414.0, before legalization in run 90
   ``lane_clk1``  9.998 ns     notch west edge, y 1,569.78        as lane 0
   ``lane_clk2``  9.998 ns     notch south edge, x 2,283.21       as lane 0
   ``lane_clk3``  9.998 ns     notch south edge, x 2,196.27       as lane 0
   ``test_clk``   40.000 ns    notch west edge, y 1,433.10,       a port buffer and one wire buffer to all five muxes,
                               8 um north of the corner           to the four lane muxes through a chain of two cells
   ============== ============ ================================== ====================================================

The lane clocks are 100 MHz +/-200 ppm and asynchronous to ``core_clk`` and
to each other, and the SDC period of 9.998 ns is that of the fastest lane.
Each lane clock runs from its pin straight to its mux and does not pass the
delay chain. In mode ``shift`` the chain delays the lane trees towards the
core tree, so that the lane domains can be timed as one clock with the core.
In run 90 the flow chose the chain at the clock tree step for an aim of
2.273 ns at ss and 0.954 ns at ff, the core tree's delay less the lane
trees' by its estimate. The chain of two delay cells (``dlygate4sd3_1``)
gave 2.388 ns and 0.847 ns. ``test_clk`` is not used in mode ``func``.

Every clock tree is built from size-16 clock buffers and inverters, with a
sink slew bound of 0.25 ns. Before the tree is built, the flow gives the
core mux (``u_core_clock_mux.u_mux``) the kit's ``mux2_8`` in place of the
``mux2_2`` of its wrapper. On run 80's layout this brought every core sink
about 0.25 ns earlier at ss. The lane muxes keep ``mux2_2``.

The ECO stage holds every clock cell through its repairs. In each of its
three rounds it adds delay cells to the core tree by the rules below
(Waxwing-KRP Block Specification, section 9.4). Each rule compares the
earliest sink behind a cell with the latest register, in the ECO stage's
timing at ss with the OCV derates.

- A leaf that drives only scan lockup latches gets a clock delay cell
  (``clkdlybuf4s25_2``) in place of its buffer where the leaf's clock
  arrives at least 0.8 ns before the latest register. No leaf of run 90
  met that rule.
- A clock gate whose registers all arrive more than 0.62 ns before the
  latest register gets a ``clkbuf_1`` ahead of its clock input (instance
  names ``gate_delay*``).
- A leaf buffer whose sinks all belong to ``core_clk`` and whose earliest
  sink arrives more than 0.62 ns before the latest register gets a delay
  cell ahead of its input (instance names ``leaf_delay*``). The cell is
  the first of ``clkbuf_2``, ``clkbuf_1``, ``clkdlybuf4s15_1`` and
  ``clkdlybuf4s25_1`` that brings the earliest sink past that bound, and a
  leaf delayed in an earlier round steps up its cell.

In run 90, 163 leaves took a delay cell, 147 in the first round and 16 in
the third, and the second round stepped one of them up from ``clkbuf_2``
to ``clkbuf_1``. The final layout holds 162 ``clkbuf_2`` and one
``clkbuf_1`` ahead of leaves. Of the 68 clock gates of the core tree, 18
took a buffer, 13 in the first round and 5 in the third. The delayed gates
are listed below.

.. table:: Delayed clock gates, run 90

   ============================================ ============================================= ====== ======
   Unit                                         Gates                                         Count  Round
   ============================================ ============================================= ====== ======
   point queue, ``u_point_out``                 ``g_entry[2]`` and ``g_entry[6]``             2      first
   point queue, ``u_point_out``                 ``g_entry[0]``, ``g_entry[1]``,               4      third
                                                ``g_entry[4]``, ``g_entry[5]``
   detector bank 0, ``u_echo_detect.g_bank[0]`` ``g_head[1]``, ``g_tail[1]``, ``g_tail[2]``   3      first
   detector bank 1, ``u_echo_detect.g_bank[1]`` ``g_head[1]``, ``u_info_clock_gate``          2      first
   detector bank 3, ``u_echo_detect.g_bank[3]`` ``u_info_clock_gate``, ``g_tail[4]``          2      first
   detector bank 3, ``u_echo_detect.g_bank[3]`` ``g_entry[0]``                                1      third
   fit engine 0, ``u_fit_engine[0].u_engine``   template store                                1      first
   fit engine 1, ``u_fit_engine[1].u_engine``   window store ``g_store[1]``, template store   2      first
   fit engine 2, ``u_fit_engine[2].u_engine``   window store ``g_store[0]``                   1      first
   ============================================ ============================================= ====== ======

3.2 Insertion Delay
-------------------

The insertion delays below were measured by ``make clock-check`` on run
90's final layout, with the spare islands. The check read the extraction
of that layout that the flow makes with sign-off's rules. It is made at each
corner with the kit's rules (max RC at ss, min RC at ff) and its nominal
cut resistances, and the check applies none of the SDC's 5% OCV derates. A
sink's latency is the arrival of the rising edge at its clock pin, counted
from 0 at the block's clock port. The sinks are the clock pins of
registers and latches and both clock pins of each SRAM. Skew is the latest
latency less the earliest.

.. table:: Insertion delay by clock and corner, run 90 (ns)

   ============== ======= ================ ======= ================ ======= ==================
   Clock          Sinks   ss latency       ss skew ff latency       ff skew Limit (insertion,
                                                                            skew)
   ============== ======= ================ ======= ================ ======= ==================
   ``core_clk``   30,454  3.791 to 4.381   0.590   1.415 to 1.649   0.235   4.5, 0.7
   ``lane_clk0``  517     1.617 to 1.712   0.094   0.607 to 0.651   0.044   3.5, 0.5
   ``lane_clk1``  517     1.668 to 1.744   0.076   0.625 to 0.666   0.041   3.5, 0.5
   ``lane_clk2``  517     1.508 to 1.596   0.088   0.557 to 0.601   0.044   3.5, 0.5
   ``lane_clk3``  517     1.904 to 2.015   0.111   0.704 to 0.759   0.055   3.5, 0.5
   ============== ======= ================ ======= ================ ======= ==================

Every tree is within its limits at both corners. The core tree's
insertion at ss is 4.381 ns against 4.5 ns, with no sink later than 4.5 ns,
and its skew there is 0.590 ns against 0.7 ns.

The core tree's sinks are 30,426 registers, 4 lockup latches and the 24
clock pins of the SRAMs. The registers set both ends of the tree at both
corners. The earliest core sink is a register of fit engine 1
(``u_fit_engine[1].u_engine.interp_start_group[10]``) at ss and a
detector register (``u_echo_detect.g_bank[0].info_time[7]``) at ff. At
both corners the latest is a correlator register of fit engine 3
(``u_fit_engine[3].u_engine.u_correlator.product_high[8][16]``), which the
clock reaches through the mux and nine tree cells, four inverters and five
buffers. The SRAM clock pins lie between 3.824 and 4.270 ns at ss and
between 1.438 and 1.597 ns at ff. The four lockup latches on the core tree
take the clock between 3.824 and 3.918 ns at ss. The 68 clock gates take
the core clock at their inputs between 1.920 and 3.245 ns at ss and
between 0.727 and 1.214 ns at ff.

Each lane tree has 516 registers and one lockup latch. On lanes 1, 2 and 3
the latch is the earliest sink at both corners. On lane 0 it is the
earliest at ff and takes the clock 6 ps after the earliest register at ss.
No lane leaf carries a delay cell. A lockup latch opens half a cycle after
the edge that launches its data, so a difference of about 0.1 ns in its
clock costs no margin.

``make clock-check`` does not measure tt. Sign-off gives the mean arrival
of each clock at its registers, and in run 90 these were 3.955, 2.224 and
1.499 ns for ``core_clk`` at ss, tt and ff, between 1.569 and 1.998 ns for
the lane clocks at ss, and 4.424 ns for ``test_clk`` at ss. The latency
extremes at tt were not measured.

4. Port Timing
==============

The port budgets are the specification's (Waxwing-KRP Interface, section
2). Each input is driven by a ``sky130_fd_sc_hd__buf_4`` and each output
is loaded with 20 fF. The block's SDCs add 0.30 ns of setup and 0.05 ns of
hold uncertainty and derate cell and net delays by 5%, or by 10% on the
SRAMs.

An input delay is the time after the reference edge at which the SoC's
signal has arrived (max) or may first change (min). An output delay is the
time that the SoC needs before the next reference edge (max) or after the
edge (min), so an output with a 5.0 ns budget is valid 5.0 ns after the
reference edge. The budgets of mode ``func`` are listed below.

.. table:: Port budgets, mode func (ns)

   ============== ========================================= ============== =========== ===========
   Group          Ports                                     Clock          Input max,  Output max,
                                                                           min         min
   ============== ========================================= ============== =========== ===========
   lane N         ``lane_dataN[15:0]``                      ``lane_clkN``  4.5, 1.2    none
                                                            at the pin
   encoder        in ``enc_valid``, ``enc_data``,           ``core_clk``   5.0, 0.0    5.0, 0.0
                  out ``enc_ready``
   point          in ``pt_ready``, out ``pt_valid``,        ``core_clk``   4.0, 0.0    4.0, 0.0
                  ``pt_last``, ``pt_data``
   register port  in ``reg_req``, ``reg_write``,            ``core_clk``   5.5, 0.0    5.5, 0.0
                  ``reg_addr``, ``reg_wdata``, out
                  ``reg_ack``, ``reg_rdata``
   scan data      in ``scan_in``, out ``scan_out``          ``core_clk``   5.0, 0.0    5.0, 0.0
   scan controls  ``scan_mode``, ``scan_en``                held at 0      none        none
   resets         ``core_rst_n``, ``lane_rst_nN``           none           8.0 ns      none
                                                                           bound
   ============== ========================================= ============== =========== ===========

The reset ports are asynchronous and carry no port delay. Each path from a
reset port to the first or second stage of a reset synchronizer is bounded
at 8.0 ns with the clock latency left out, and no removal or hold check is
made on it. ``scan_out`` is undefined in mode ``func`` (section 6), so its
budget there has no functional meaning.

In mode ``shift`` each port has 10 ns of the 40 ns period outside the
block each way, on ``test_clk``. The functional clock ports carry no delay
in this mode, because ``scan_mode`` shuts their inputs at the muxes. The
budgets are listed below.

.. table:: Port budgets, mode shift (ns)

   ======================================================== ============== =========== ===========
   Ports                                                    Clock          Input max,  Output max,
                                                                           min         min
   ======================================================== ============== =========== ===========
   ``lane_data*``, ``enc_valid``, ``enc_data``,             ``test_clk``   10.0, 0.0
   ``pt_ready``, ``reg_req``, ``reg_write``, ``reg_addr``,
   ``reg_wdata``, ``scan_in``
   all outputs                                              ``test_clk``               10.0, 0.0
   ``scan_mode``, ``scan_en``                               held at 1
   ``core_rst_n``, ``lane_rst_nN``                          held at 1
   ``core_clk``, ``lane_clkN``                              none
   ======================================================== ============== =========== ===========

The core budgets of mode ``func`` and all budgets of mode ``shift`` count
from the mean arrival of the clock at the block's registers, after the tree,
and not from the clock pin. The stand-alone SDCs write this as a reference
pin, the clock pin of the register that lies nearest the mean arrival at
every corner. In run 90 that register lies in the angle merge in both
modes, ``u_angle_merge.out_point[92]`` in mode ``func`` and
``u_angle_merge.product_point[12]`` in mode ``shift``.
Sign-off's mean arrivals in run 90 were 3.955 ns at ss, 2.224 ns at tt and
1.499 ns at ff for ``core_clk`` in mode ``func``, and 4.424 ns, 2.468 ns
and 1.657 ns for ``test_clk`` in mode ``shift``.
For the budgets to hold in the SoC, its registers on these interfaces must
see ``core_clk`` close to that internal arrival. The Liberty models include
the tree in their arcs from the clock port, so a timing run of the SoC with
the models checks this directly.

Sign-off bounds how far the block's own port registers lie from the mean,
at 0.5 ns for ``core_clk`` and the lane clocks in mode ``func`` and at
1.2 ns for ``test_clk`` in mode ``shift``. In run 90 the widest was
0.348 ns for ``test_clk`` at ss (``u_lane_rx[3].u_rx.capture_word[13]`` at
4.773 ns against the mean of 4.424 ns). For ``core_clk`` it was 0.234 ns
at ss (``u_fit_engine[3].u_engine.u_correlator.stage_index[8]`` at 4.189
ns against the mean of 3.955 ns), and for a lane clock at most 0.021 ns.

The lane budgets count from ``lane_clkN`` at the block's pin. The lane
tree's insertion then counts against hold at the capture registers, and the
block repairs that hold on the data side. Every endpoint, the port endpoints
among them, meets setup and hold at every corner in the spare stage's
timing of run 90 (section 9.3).

5. Resets
=========

Each domain has an active-low reset port. A reset is asserted asynchronously
and released through a two-stage ``reset_sync`` in each domain that it
clears, so a domain's clock must run for the release to take effect there.
The reset ports are listed below (Waxwing-KRP Block Specification, section
3.2).

.. table:: Reset ports

   ================== ======================================== ==================================== ==========
   Port               Clears                                   Release                              Minimum
                                                                                                    low time
   ================== ======================================== ==================================== ==========
   ``core_rst_n``     every core register, the configuration,  the core units leave reset at the    8 core_clk
                      the counters, the line-buffer valid      third rising edge of ``core_clk``    cycles
                      flags, the encoder history count and     after the port rises, all in the     (80 ns)
                      the pointers of all four elastic         same cycle
                      buffers on both sides, but not the
                      ``TEMPLATE`` taps
   ``lane_rst_nN``    lane N's capture register, and it stops  on ``lane_clkN``, and the core sees  8 core_clk
                      the writes of lane N's elastic buffer    the reset within three core cycles   cycles
                                                               and treats lane N as down until it   (80 ns)
                                                               sees the release
   ================== ======================================== ==================================== ==========

Each reset may be asserted alone or together with the others. While the
core is in reset ``enc_ready``, ``pt_valid`` and ``reg_ack`` are low, so no
port takes a transfer. ``enc_ready`` rises at the fourth rising edge of
``core_clk`` after ``core_rst_n`` rises, one cycle after the core units
leave reset (Waxwing-KRP Interface, section 3.1). A register request that
is present when ``core_rst_n`` rises, or in the first cycle after, is held
and then acknowledged in the fifth cycle after the release. After a core
reset all lanes are down until alignment words arrive on all four lanes. A
lane reset alone resets no core register and does not affect the register
port, and at most the two records that start after its release are lost.
The ``TEMPLATE`` taps have no reset and must be written before the first
fit.

In mode ``shift`` the resets are held high for the whole shift, and the
shift SDC holds them at 1. While ``scan_mode`` is high each ``reset_sync``
passes its reset port unchanged, so a reset that fell during a shift would
clear its registers at once. The sequence of section 6 therefore keeps
all resets high from before ``scan_mode`` rises and asserts each one for
its minimum low time after ``scan_mode`` falls.

6. Scan Shift
=============

6.1 Entry and Exit
------------------

Mode ``shift`` loads and unloads 8 scan chains from ``scan_in[k]`` to
``scan_out[k]`` on ``test_clk`` at up to 25 MHz. While ``scan_mode`` is high
every clock root is ``test_clk``, and ``scan_en`` is the clock gates' test
enable. The mode is entered and left in the order below (Waxwing-KRP
Interface, section 7).

.. table:: Entry to and exit from mode shift

   ====== ==========================================================================================
   Step   Action
   ====== ==========================================================================================
   1      ``core_rst_n`` and each ``lane_rst_nN`` are high and stay high until step 5.
   2      With ``test_clk`` low, ``scan_mode`` rises and then ``scan_en`` rises.
   3      ``test_clk`` runs at up to 25 MHz. ``scan_in`` is sampled and ``scan_out`` changes on its
          rising edge, within the budgets of section 4.
   4      With ``test_clk`` low, ``scan_en`` falls and then ``scan_mode`` falls.
   5      ``core_rst_n`` and each ``lane_rst_nN`` are held low for at least 80 ns before functional
          use.
   ====== ==========================================================================================

The clock muxes switch without a glitch guard, so the register state is
undefined after each change of ``scan_mode``, and step 5 is needed before
the block is used again. From step 2 until ``core_rst_n`` rises in step 5
the output registers carry chain data, and ``pt_valid``, ``enc_ready`` and
``reg_ack`` can be high. The SoC must ignore all outputs over that time
and hold ``enc_valid`` and ``reg_req`` low. The ``TEMPLATE`` taps keep chain
data after a shift and must be written again before the next fit.

``scan_mode`` and ``scan_en`` are held constant by case analysis in both
modes, so their changes are not timed. ``scan_en`` reaches the scan
registers and clock gates through a buffer tree whose delay was not measured
on run 90, and the SoC's test controller must leave that tree time to
settle between each change and the next ``test_clk`` edge. In mode ``func``
each ``scan_out`` bit is the output of its chain's last register, so its
value must not be relied on.

The case analysis also hides the slew of both buffer trees from the flow's
repairs, while sign-off's electrical check reads it. The ECO stage
therefore repairs slew and load on the trees of ``scan_en`` and
``scan_mode`` with their case analysis lifted, in its first two rounds, to
70% of the limit and with every other net held. Its last round, whose
changes no later extraction reads, only steps up the size of a tree driver
whose net reads over 0.45 ns on the extraction. Every round takes a size-1
buffer or inverter of the trees whose net spans over 50 um to size 4, and
both trees keep their cells through the area recovery. In run 90 the first
round resized 31 cells and added 46 buffers on 27 nets, the second resized
6 and added 9 buffers on 8 nets, and the third stepped up no driver. Six
drivers in the first round and one in the third were taken to size 4.
Sign-off's electrical check of run 90 found no pin over the slew limit at
any corner. Its worst slew at ss, 0.398 ns at an SRAM address pin, bounds
every pin of both trees.

6.2 Chains
----------

The chains are stitched by location after global placement. Each chain
begins and ends on a core register, and none ends on a synchronizer's first
stage. Chains 0 to 3 each carry one lane's registers as a middle segment,
entered through a lockup latch on the core tree and left through one on
the lane tree, each clocked by the tree of the register before it. The
latches are ``sky130_fd_sc_hd__dlxtn`` cells of size 1, and of size 2 for
``u_scan_lockup_1_3`` in run 90. They are open while their clock is low,
are named ``u_scan_lockup_K_N`` and add no shift cycle. The chains
of run 90 are listed below from the stitch's chain report.

.. table:: Scan chains, run 90

   ====== ========== ======== ==========================================
   Chain  Registers  Lockups  Registers by domain, from ``scan_in``
   ====== ========== ======== ==========================================
   0      4,061      2        core 1,540, lane 0 516, core 2,005
   1      4,061      2        core 1,338, lane 1 516, core 2,207
   2      4,061      2        core 3,437, lane 2 516, core 108
   3      4,061      2        core 305, lane 3 516, core 3,240
   4      4,061      0        core 4,061
   5      4,061      0        core 4,061
   6      4,061      0        core 4,061
   7      4,063      0        core 4,063
   ====== ========== ======== ==========================================

The chains hold 32,490 registers in all. A full load or unload takes as
many ``test_clk`` cycles as the longest chain, 4,063, which is 162.52 us at
25 MHz. The 322 flops of the spare islands are on no chain (section 8.4).
``make scan-shift`` traced the chains of run 90's final netlist, found
them equal to the stitch's report, and shifted a pattern through all 8 in
the simulator over 12,325 cycles with every chain passing. Each of the 888
reset nets that the shift watched stayed high over the whole shift.
Hold in mode ``shift`` is met at all corners in the spare stage's timing of
run 90, with +0.055 ns at ff as the worst.

7. SRAM Views
=============

The 12 SRAMs are eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` and four
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros (Waxwing-KRP Block
Specification, section 8). The kit gives them a Liberty view at tt, 1.8 V
and 25 C only. The flow reads that one view at each corner, together with
the corner's standard-cell library, so at ss and at ff the SRAMs keep their
typical timing. To cover the difference, the SDCs derate the SRAMs' cell
delays by 10% (0.90 early, 1.10 late), twice the 5% of the other cells.
The 10% is the project's allowance, not a characterized figure.

The flow's copy of the view drops the 0.04 ns transition limit of the
address and mask pins, which no cell meets, and the SDCs hold those pins to
the design's limit of 0.5 ns instead. Sign-off lists them as macro pins
whose view limit is not met. The read data come after the falling edge of
the clock and are captured in a register beside the macro's pins, which
leaves about 3.8 ns after the derate (Waxwing-KRP Block Specification,
section 10).

The following figures rest on the typical view and are therefore
estimates:

- setup and hold slack on each path with an SRAM pin, at ss and at ff
- the arcs of the Liberty models that pass an SRAM
- the power and the IR drop, which count each SRAM at its typical Liberty
  power plus 5 mW, about 10 mW each in all (Waxwing-KRP Design Review,
  section 2)
- the latency of the SRAM clock pins, whose input load comes from the
  typical view

8. Hand-off Views
=================

8.1 Views
---------

The views are written by ``make views`` from the final routed database,
the output of the spare stage, which places the spare islands into the ECO
stage's routed layout. The abstract, the stand-alone SDCs, the six models
and the island map are also committed with the block's sources by ``make
views-update``, and sign-off holds each committed copy equal to the one
just built. The views are listed below (Waxwing Hand-off Views, section 1).

.. table:: Hand-off views

   ====================================== ========================= ============================================
   View                                   Corner or mode            Built
   ====================================== ========================= ============================================
   ``waxwing.gds``                        none                      from the final GDS with the SRAMs merged,
                                                                    with a label on each pin shape
   ``waxwing.v``                          none                      netlist for timing, without fill and tap
                                                                    cells, equal to the flow's final netlist
   ``waxwing_power.v``                    none                      netlist with the ``VDD`` and ``VSS`` pins
                                                                    and all cells
   ``waxwing_max.spef``                   ss, max RC                extracted from the routed DEF with the
                                                                    kit's rules, as sign-off extracts
   ``waxwing_min.spef``                   ff, min RC                as above
   ``waxwing_nom.spef``                   tt, nominal RC            as above
   ``waxwing_func.sdc``                   mode ``func``             stand-alone SDC (section 4)
   ``waxwing_shift.sdc``                  mode ``shift``            stand-alone SDC (section 4)
   ``waxwing.lef``                        none                      abstract with the pins of section 1.2 and
                                                                    the supply pins of section 2
   ``waxwing_func_ss_100C_1v60.lib``      func, ss 1.60 V 100 C     timing model
   ``waxwing_func_ff_n40C_1v95.lib``      func, ff 1.95 V -40 C     timing model
   ``waxwing_func_tt_025C_1v80.lib``      func, tt 1.80 V 25 C      timing model
   ``waxwing_shift_ss_100C_1v60.lib``     shift, ss 1.60 V 100 C    timing model
   ``waxwing_shift_ff_n40C_1v95.lib``     shift, ff 1.95 V -40 C    timing model
   ``waxwing_shift_tt_025C_1v80.lib``     shift, tt 1.80 V 25 C     timing model
   ``spare_islands.tsv``                  none                      map of the spare islands (section 8.4)
   ====================================== ========================= ============================================

Each corner pairs the kit's standard-cell library with the SRAMs' typical
view and the extraction rules as sign-off pairs them (ss with max RC, ff
with min RC, tt with nominal RC). The stand-alone SDCs hold each constraint
of the project's SDCs as the routed layout resolves it, with the objects
named and the reason above each exception.

In the abstract, li1 and met1 to met4 are obstructed over the whole L,
clear of each signal pin by the layer's wide-metal spacing. On met5 only
the straps are obstructed, so the 12 um between two straps is open in the
abstract.

8.2 Timing Models
-----------------

Each model is written in a timing session that holds its corner alone, from
the stand-alone SDC of its mode with the driving cells taken out, because a
driving cell on a clock port would be counted into every arc. Setup and
hold at the inputs carry the block's 5% derates. The clock-to-output arcs
are the delays without derates, for the SoC's derates to act on, so their
early and late arcs are equal. Clock uncertainty is left to the SoC. The
arcs from a clock port include the block's clock tree.

Release 1.5 is a new layout, so its models differ from those of release
1.4 (section 9.4). Each model of mode ``func`` holds 1,030 delay and
constraint tables. Taken at zero input slew and the smallest load, 1 of
them is within 0.5 ps of release 1.4's at ss and 7 are at ff. The arcs of
mode ``func`` moved by a median of 367 ps at ss and 126 ps at ff, and by up
to 1.27 ns at ss on the hold constraint of ``core_rst_n`` against
``lane_clk0``, which is now that much lower. The SoC must time release 1.5
with its own models and SDCs.

8.3 Checks
----------

``make views`` itself refuses a GDS whose pins lack their labels, a netlist
that differs from the flow's final one and an abstract with a pin off the
L's edges or in the notch. These checks passed when the views of run 90 were
built, with 311 pins labelled in the GDS and 170,807 instances equal to the
flow's netlist. The abstract's pins, size and obstructions are equal to
those of release 1.4, and its antenna figures are new.

``make views-check`` reads each stand-alone SDC back in a fresh timing
session with the netlist and each corner's SPEF. Its worst setup and hold
slack, and its slack at every endpoint whose worst path starts or ends at a
port, must lie within 2% of the mode's period of sign-off's (0.2 ns in mode
``func``, 0.8 ns in mode ``shift``). Each model arc must match the timing of
its port in the netlist within 50 ps. ``make views-check-bad`` sees each of
these checks refuse a spoiled view.

In run 90 every stand-alone SDC matched sign-off's worst setup and hold
slack at every corner of both modes, and its slack at every port endpoint,
to within 7 ps. Every model arc matched the port timing to within 8 ps
(the late falling arc of ``pt_data[2]`` in mode ``shift`` at ss).
``make views-check-bad`` saw every one of these checks refuse its spoiled
view.

8.4 Spare Islands
-----------------

The routed layout holds 161 islands of spare cells, ready for a later
change in the metal layers alone. They were placed into the ECO stage's
routed layout by the method of release 1.3, with no start cell moved. The
islands' cells, their placement and the rules of their use are given in
the specification (Waxwing-KRP Block Specification, section 9.5). The
island map, ``handoff/spare_islands.tsv``, lists each island's unit,
centre, box, tie net and cells for whoever makes the next change.

Each island holds two inv_2, two nand2_2, one nor2_4, one a21o_2, one
o21a_2, one mux2_2, one buf_2, two dfrtp_2 and one conb_1, named
``spare_NNN_KIND``. Every input is tied low by the island's own tie cell
on the net ``spare_NNN_tie_lo``, so the flops hold reset with clock and
data low, and every output is open. The spare flops are not on a scan
chain and are no clock sinks. A fix that uses one leaves it outside the
chains.

The figures of the islands are listed below, from the plan and the
placement of run 90's spare stage, with the area and leakage from the kit's
cell views, and the tie nets' half perimeters from the spare check's
script (``flow/spare_check.py``), which found every island complete and
tied.

.. table:: Spare islands, run 90

   ========================================== ==================== ===============
   Figure                                     Run 90               Limit
   ========================================== ==================== ===============
   islands, cells                             161, 1,932
   cell area                                  19,540 um2
   farthest design cell from an island        239.0 um             250 um
   leakage, from the Liberty averages         9.1 nW at tt,
                                              13.0 uW at ss 100 C
   tie net half perimeter, median and widest  35.6 um, 125.8 um
   ========================================== ==================== ===============

The reach is the Manhattan distance from a design cell to the centre of its
nearest island. The spares raise the utilization over the L from 55.60% to
55.82%, within the 56% limit (section 9.3). Their outputs never switch, so
they add no dynamic power. To route the tie nets, the router moved the
wires of 708 neighbouring nets. Three of them are nets of the core tree
(``clknet_2_0_0__000769_``, ``clknet_4_1_0__000769_`` and
``clknet_5_0__f__000769_``), and the clock figures of section 3.2 were
measured with their new wires.

9. Sign-off Status
==================

9.1 Verdict
-----------

Run 90 is the sign-off run of release 1.5, in a clean clone. Its layout was
built by ``make spares`` and its views by ``make views`` at commit 92f3cd5.
That build redid the ECO and spare stages on the clone's synthesis and flow
stages, whose inputs the later commits left unchanged. The views were then
committed with the release. ``make signoff`` of commit 734b253 ran
sign-off on that layout and then every own check with its bad input, and it
built no layout stage again. ``signoff/pending`` is empty at that commit.
**Verdict of run 90 (report.json): SIGNOFF PASS, 30 checks passed and
none failed. Every own check passed and refused its bad input, and make
signoff exited with 0, so release 1.5 is signed off by run 90.**

The outline was fixed at RTL freeze and is locked, and the pins, outline
and supply pins of sections 1 and 2 are unchanged. Release 1.4 covered
56.70% of the L and run 80 covered 56.04%. Run 90 covers 55.82%, mainly
because the flow no longer repairs the global route's estimates and every
hold repair now stops at its margin without padding ends that already meet
it. The layout holds 642 hold cells against the 4,814 of run 80 (Layout of
Release 1.5, section 6). The ECO stage's main slew repair keeps a 20%
margin. The core tree meets its limits with the larger core mux and the
delayed leaves of section 3.1, and the scan trees meet the slew limit with
the repair of section 6.1.

9.2 Own Checks
--------------

The project's own checks ran within run 90 on its final layout, with the
spare islands, each followed by its bad input. Their results are listed
below.

.. table:: Own checks of run 90

   ====================================== ==========================================================
   Check                                  Result
   ====================================== ==========================================================
   routed layout against the floorplan    pass, 22 of 22 items
   clock trees (section 3.2)              pass, every figure within its limit, ``core_clk`` at ss
                                          4.381 ns and 0.590 ns
   Gray bus spread and launch             pass, widest spread 0.413 ns on lane 1's write pointer
                                          and latest launch 1.386 ns on lane 2's, both at ss,
                                          against 1.5 ns and 8 ns
   utilization over the L                 pass, 55.82% against 56%
   spare islands (section 8.4)            pass, 161 complete islands, reach 239.0 um against 250 um
   scan shift (section 6.2)               pass, 8 chains traced and shifted over 12,325 cycles
   control outputs after reset            pass, 4 of 4 known over 442 cycles (on the RTL)
   equivalence of the final netlist       proved, with ``scan_en`` held at 0 and the registers
   with the RTL                           not paired one to one
   hand-off views (section 8.3)           pass, SDCs within 7 ps and models within 8 ps of the
                                          block's timing
   unit, lane timing and single-engine    pass
   benches
   bad inputs                             refused by every check
   ====================================== ==========================================================

9.3 Figures
-----------

The figures of run 90 are listed below against their limits. Setup, hold
and slew are the spare stage's, on its extraction with sign-off's rules,
and the sources of the others are named.

.. table:: Figures of run 90

   ====================================== ================== ============================ ======================
   Item                                   Limit              Run 90                       Source
   ====================================== ================== ============================ ======================
   setup, both modes, every corner        0 ns               +0.052 ns (``func``, ss)     spare stage
   hold, both modes, every corner         0 ns               +0.052 ns (``func``, ff)     spare stage
   pins over the slew, capacitance and    none               none, and none by sign-off   spare stage
   fanout limits
   utilization over the L                 56%                55.82%                       spare stage,
                                                                                          ``make utilization``
   clock trees at ss and ff               section 3.2        met, ``core_clk`` at ss      ``make clock-check``
                                                             4.381 ns and 0.590 ns
   Gray bus spread and launch             1.5 ns, 8 ns       0.413 ns, 1.386 ns (ss)      ``make gray-check``
   spare reach                            250 um             239.0 um                     spare stage's plan
   scan shift through all chains          all                8 of 8                       ``make scan-shift``
   control outputs known after reset      all                4 of 4                       ``make fourstate``
   ====================================== ================== ============================ ======================

Sign-off measured the rest on the same layout: setup +0.053 ns and hold
+0.052 ns, no pin over a slew, capacitance or fanout limit at any corner,
clock-pin slew 149.9 ps at tt against 150 ps, port-register skew of
``core_clk`` 0.234 ns at ss, no router violation, DRC and LVS clean, no
antenna fault, and the bench, its coverage, mutants and gate-level runs
passed. Its comparison of the final netlist with the RTL proved every
output, register clock, reset and macro input equal, and the next states
of 29,753 of the 32,486 registers. The next states of the other 2,733 rest
on 64 random runs of 20,000 cycles, which found no difference. The figures
that no run measures are listed below with the reason.

.. table:: Not measured

   ====================================== ==============================================================
   Figure                                 Reason
   ====================================== ==============================================================
   metal density                          not checked by sign-off's DRC
   DRC and LVS inside the SRAMs           the kit's macros are black boxes to both checks
   glitch power                           the activity comes from a simulation without cell delays
   latency extremes at tt, and those of   ``make clock-check`` measures ss and ff, and sign-off gives
   ``test_clk``                           the mean arrival only (section 3.2)
   delay of the ``scan_en`` buffer tree   not measured (section 6.1)
   equivalence in mode ``shift``          the comparisons hold ``scan_en`` at 0, and the chains were
                                          traced and shifted by the scan shift run (section 6.2)
   clock crossings in mode ``shift``      not searched by sign-off, because the mode only shifts
   ====================================== ==============================================================

9.4 Weaknesses
--------------

The weaknesses that bear on integration are listed below.

- The core tree meets its limits at ss with 0.119 ns of insertion and
  0.110 ns of skew to spare. The tree builder's insertion changed by up to
  0.27 ns between placements of the same design (Layout of Release 1.5,
  section 5), so a new layout of the block can miss them again. The SoC's
  registers on the core interfaces must see ``core_clk`` close to the
  block's internal arrival, which sign-off puts at 3.955 ns at ss
  (section 4).
- The timing models of release 1.5 differ from those of release 1.4 in
  almost every arc, since the layout is new, and arcs of 3 ports of mode
  ``func`` (``core_rst_n``, ``lane_data2[1]`` and ``pt_data[43]``) moved by
  more than 1 ns at ss (section 8.2). A timing run of the SoC made with
  release 1.4's models says nothing of release 1.5.
- The clock pins' slew at tt is 149.9 ps against the 150 ps that sign-off
  allows (section 9.3), so a later change near a clock leaf has almost no
  margin there.
- The delay of the ``scan_en`` buffer tree is not measured, and the SoC's
  test controller must leave it time to settle (section 6.1).
- Sign-off's comparison with the RTL rests on random runs alone for the
  next states of 2,733 registers (among them
  ``u_angle_merge.out_point[10]``), and the project's own check proves the
  final netlist equal to the RTL only with ``scan_en`` held at 0 (section
  9.2). Mode ``shift`` is covered by the scan shift run alone.
- The spare flops are not scan flops, so a fix that uses one leaves it
  outside the chains.

10. Earlier Releases
====================

Releases 1.1 to 1.3 share one layout, that of release 1.1. Release 1.2
added a functional ECO on it and release 1.3 the 155 spare islands of a
placement ECO. All three are built and signed off at commit 7a57a19, whose
``handoff/``, ``handoff/eco1/`` and ``handoff/eco2/`` hold their views.
Release 1.4 is a new layout, that of run 59, and its views replaced those
of all three. Its sign-off run is run 60, ``make signoff`` of commit
bbb04f5, whose ``handoff/`` holds its views. Release 1.5 is again a new
layout, and its views replace those of release 1.4. Until run 90, release
1.5 held the layout of run 80, which failed sign-off's electrical check and
missed the utilization and core tree limits. Pins, pin order, outline,
supplies, SRAM placement, the clock ports, modes, resets and SDC budgets
are the same in every release, and each release returns the same ``ID``. The differences that the SoC sees are listed below.

.. table:: Differences from release 1.5

   ============== ==========================================================================================
   Release        Difference for the SoC
   ============== ==========================================================================================
   1.1            The ``STATUS`` underflow bits (bits 15:12) ignore writes and are cleared only by a core
                  reset. From release 1.2 a write of 1 to bit 12+N clears lane N's bit (Waxwing-KRP
                  Interface, section 4).
   1.1 to 1.3     Windows can be lost below the rated load. The first point of a new shot after a
                  record of 400 groups spends 56 cycles in the angle merge's search when the encoder
                  sends a sample every 8 cycles, and at ``NUM_ENGINES`` 1 a bank can refuse a window
                  while an earlier window's ``BASELINE`` groups are still to be written. Release 1.4
                  repairs both.
   1.1 to 1.3     Layout, clock trees, timing models, SPEF, netlists and the SDCs' port-delay reference
                  registers are those of the old layout, and none of their figures holds for release 1.4
                  or 1.5.
   1.1 and 1.2    No spare islands.
   1.4            Windows can be lost at one to three engines. The missing groups of a window cut by its
                  record's end are written as ``BASELINE`` words only after the next record's alignment
                  words, so that record's windows wait and one of them can be refused. Release 1.5
                  repairs this.
   1.4            Layout, clock trees, timing models, SPEF, netlists and the SDCs' port-delay reference
                  registers are those of run 59, and none of their figures holds for release 1.5.
   ============== ==========================================================================================

In release 1.4 a point of a new shot spends 8 cycles in the search, at
every encoder interval and record length (Waxwing-KRP Block Specification,
section 6.1). The repairs add the marks to bank words 5 and 6, which stay
inside the block (Waxwing-KRP Block Specification, section 5.2). In release
1.5 a window cut by its record's end is closed by an end flag in the bank
in place of ``BASELINE`` words, which also stays inside the block
(Waxwing-KRP Block Specification, section 5.2). The register map and the
port protocols are those of release 1.3 in every later release, as the
interface description states them (Waxwing-KRP Interface, sections 3 and
4).
