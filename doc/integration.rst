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
stand-alone SDCs for modes ``func`` and ``shift``, a LEF abstract and six
Liberty timing models.

Release 1.2 is release 1.1 with one functional ECO, which makes the
``STATUS`` underflow bits write-one-to-clear, and release 1.3 is release
1.2 with spare cells for metal-only changes. What they change for the SoC
is given in sections 10 and 11, and everything else below holds for all
three releases.
The body of this note describes release 1.1, the layout of run 46. Every figure below
is from run 46 unless another run is named. Run 46 was made by ``make
signoff`` from a clean checkout of commit 65d7120. It built the layout
through the ECO stage, wrote the hand-off views and ran the project's own
checks with their bad inputs, all but the view checks, which need
sign-off's timing. The whole sign-off run and then the view checks were
made on the same build by calls of their own (section 9). Sign-off
figures are those of that whole sign-off run.

The placement step, pins, scan chains and outline are unchanged from
run 40, and the layout differs from the clock tree step on (Clock Trees,
section 6). Every clock tree is now built from size-16 clock buffers and
inverters only, with the tree builder's load ratio at 1.2 and a sink slew
bound of 0.25 ns. The core tree has 9 to 11 levels below its mux, where
it had 11 to 14 in run 40. Run 44 was stopped when run 43's core tree,
read with the ECO stage's extraction, whose timing equals sign-off's, gave
0.728 ns of skew at ss against the 0.7 ns limit, and since then the ECO
stage gives a clock delay cell to each clock leaf that drives only scan
lockup latches and the clock and Gray checks read that extraction whenever
they judge the ECO stage's layout (Clock Trees, section 7). The ECO stage
extracts its three corners in separate sessions that run side by side and
give the same SPEFs as before, and the report of ``make clock-check``
lists the stages of the paths to the latest and earliest sinks. Release
1.0 (run 40) differs from release 1.1 in its clock trees and in what the
flow builds after them.

The hand-off views committed at commit 65d7120 were rebuilt from run 45's
layout, and sign-off found them equal to those built in run 46 (section
8.3). The whole sign-off run of run 46 gave SIGNOFF PASS, every own check
passed and every bad input was refused, so the block is signed off
(section 9). The view checks passed when they were run again after the
whole sign-off run, because ``make signoff`` reached them before that run.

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
and grid by the rows, a placement blockage and routing obstructions.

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

The whole sign-off run of run 46 measured the static drop with each rail
fed only at its 208 strap ends, at the power of the bench's workload
(247,956 ns in mode ``func`` at tt). Both rails are worst beside the same
core clock buffer, near (2,022.2, 742.6) on ``VDD`` and (2,022.2, 739.8)
on ``VSS``. The figures are listed below.

.. table:: Power and static IR drop, whole sign-off run of run 46

   ============================ ======================================
   Quantity                     Value
   ============================ ======================================
   power at the workload        319.0 mW
   internal, switching,         196.4 mW, 62.4 mW, 0.18 mW
   leakage
   clock network                51.9 mW
   SRAM macros                  119.8 mW
   drop on ``VDD``              0.70% (12.7 mV)
   drop on ``VSS``              0.72% (12.9 mV)
   worst rail                   0.72% (12.92 mV), limit 3% (54 mV)
   ============================ ======================================

Each SRAM is counted in power and drop at its typical Liberty power plus
5 mW (section 7), so both figures are estimates. The total exceeds the sum
of internal, switching and leakage power by 60.0 mW, which is that 5 mW
for each of the 12 SRAMs. The activity comes from a simulation without
cell delays, which leaves glitch power out.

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
   ``core_clk``   10.000 ns    notch south edge, x 2,147.05,      core mux at the point from which the farthest core
                               8 um east of the corner            sink is nearest, placed at (2,140.9, 1,398.3)
                                                                  before legalization in run 46
   ``lane_clk0``  9.998 ns     notch west edge, y 1,482.74        lane mux in a column at x 2,128.0, y 1,406.0 to
                                                                  1,414.0, before legalization in run 46
   ``lane_clk1``  9.998 ns     notch west edge, y 1,569.78        as lane 0
   ``lane_clk2``  9.998 ns     notch south edge, x 2,283.21       as lane 0
   ``lane_clk3``  9.998 ns     notch south edge, x 2,196.27       as lane 0
   ``test_clk``   40.000 ns    notch west edge, y 1,433.10,       one port buffer to all five muxes, to the four lane
                               8 um north of the corner           muxes through a chain of two delay cells
   ============== ============ ================================== ====================================================

The lane clocks are 100 MHz +/-200 ppm and asynchronous to ``core_clk`` and
to each other, and the SDC period of 9.998 ns is that of the fastest lane.
Each lane clock runs from its pin straight to its mux and does not pass the
delay chain. In mode ``shift`` the chain delays the lane trees towards the
core tree, so that the lane domains can be timed as one clock with the core.
In run 46 the flow chose the chain at the clock tree step for an aim of
2.137 ns at ss and 0.894 ns at ff, the core tree's delay less the lane
trees' by its estimate, and the chain of two cells gave 2.247 ns and
0.814 ns. ``test_clk`` is not used in mode ``func``.

3.2 Insertion Delay
-------------------

The insertion delays below were measured by ``make clock-check`` on run
46's final layout, within ``make signoff``. The check read the ECO stage's
extraction of that layout, whose timing equals sign-off's. It is made at
each corner with the kit's rules (max RC at ss, min RC at ff) and its
nominal cut resistances, and the check applies none of the SDC's 5% OCV
derates. A sink's latency is the arrival of the rising edge at its clock
pin, counted from 0 at the block's clock port. The sinks are the clock
pins of registers and latches and both clock pins of each SRAM. Skew is
the latest latency less the earliest.

.. table:: Insertion delay by clock and corner, run 46, ECO stage's extraction (ns)

   ============== ======= ================ ======= ================ ======= ==================
   Clock          Sinks   ss latency       ss skew ff latency       ff skew Limit (insertion,
                                                                            skew)
   ============== ======= ================ ======= ================ ======= ==================
   ``core_clk``   29,530  3.441 to 4.124   0.682   1.306 to 1.552   0.246   4.5, 0.7
   ``lane_clk0``  517     1.558 to 1.631   0.073   0.582 to 0.622   0.040   3.5, 0.5
   ``lane_clk1``  517     1.632 to 1.708   0.076   0.612 to 0.653   0.041   3.5, 0.5
   ``lane_clk2``  517     1.605 to 1.709   0.104   0.603 to 0.650   0.047   3.5, 0.5
   ``lane_clk3``  517     1.594 to 1.800   0.207   0.594 to 0.650   0.056   3.5, 0.5
   ============== ======= ================ ======= ================ ======= ==================

Every tree is within its limits at both corners, and the core tree's skew
at ss is 0.018 ns inside its limit. The core tree's sinks are 29,502
registers, 4 lockup latches and the 24 clock pins of the SRAMs. The SRAM
clock pins lie between 3.493 and 4.018 ns at ss and between 1.320 and
1.504 ns at ff, inside the registers' range. The ECO stage gave the leaf
of each lockup latch on the core tree a clock delay cell
(``clkdlybuf4s25_2``), and the four latches take the clock between 3.663
and 4.044 ns at ss. At both corners the latest core sink is a register of
fit engine 1 (``operand_fine[1]``) and the earliest is another register
of the same engine (``fine_samples[143]``), below its peak clock gate. The
16 clock gates take the core clock at their inputs between 1.768 and
2.341 ns at ss and between 0.682 and 0.901 ns at ff.

Each lane tree has 516 registers and one lockup latch. On lanes 0 to 2
the latch is the earliest sink. Lane 3's latch has a delay cell on its
leaf, so it is the latest sink of its tree (1.800 ns at ss) and sets that
tree's skew of 0.207 ns. A lockup latch holds its data for half a cycle,
so the later clock costs it no margin.

``make clock-check`` does not measure tt. The whole sign-off run of run 46
gives the mean arrival of each clock at its registers at every corner,
which is listed below, ``test_clk`` in mode ``shift`` and the others in
mode ``func``. The earliest and latest latencies at tt and those of
``test_clk`` were not measured.

.. table:: Mean clock arrival at the registers, whole sign-off run of run 46 (ns)

   ============== ======== ======== ========
   Clock          ss       tt       ff
   ============== ======== ======== ========
   ``core_clk``   3.790    2.135    1.437
   ``lane_clk0``  1.615    0.902    0.613
   ``lane_clk1``  1.690    0.946    0.644
   ``lane_clk2``  1.687    0.947    0.644
   ``lane_clk3``  1.626    0.904    0.608
   ``test_clk``   4.209    2.347    1.575
   ============== ======== ======== ========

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
from the mean arrival of the clock at the block's registers, after the
tree, and not from the clock pin. The stand-alone SDCs write this as a
reference pin, the clock pin of the register that lies nearest the mean
arrival at each corner. In run 46 that register is
``u_fit_engine[2].u_engine.u_template_store.phase_taps[3][10][6]`` in
mode ``func`` and ``u_angle_merge.out_point[15]`` in mode ``shift``. The
means are listed in section 3.2 (3.790 ns for ``core_clk`` and 4.209 ns
for ``test_clk`` at ss). For the budgets to hold in the SoC, its registers
on these interfaces must see ``core_clk`` close to that internal arrival.
The Liberty models include the tree in their arcs from the clock port, so
a timing run of the SoC with the models checks this directly.

Sign-off bounds how far the block's own port registers lie from the mean.
Its largest figures in the whole sign-off run of run 46 are listed below,
and all passed.

.. table:: Port registers' distance from the mean arrival, whole sign-off run of run 46

   ========== ============= =========== ========= ============== ===============
   Mode       Clock         Registers   Corner    Largest        Sign-off's bar
   ========== ============= =========== ========= ============== ===============
   ``func``   ``core_clk``  226         ss        0.238 ns       0.5 ns
   ``func``   lane clocks   14 each     ss        0.019 ns       0.5 ns
   ``shift``  ``test_clk``  282         ss        0.233 ns       1.2 ns
   ========== ============= =========== ========= ============== ===============

The lane budgets count from ``lane_clkN`` at the block's pin. The lane
tree's insertion then counts against hold at the capture registers, and
the block repairs that hold on the data side. Every port endpoint meets
setup and hold at every corner in the whole sign-off run of run 46
(section 9).

5. Resets
=========

Each domain has an active-low reset port. A reset is asserted
asynchronously and released through a two-stage ``reset_sync`` in each
domain that it clears, so a domain's clock must run for the release to take
effect there. The reset ports are listed below (Waxwing-KRP Block Specification,
section 3.2).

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
port takes a transfer. A register request that is present when
``core_rst_n`` rises, or in the first cycle after, is held and then
acknowledged in the fifth cycle after the release. After a
core reset all lanes are down until alignment words arrive on all four
lanes. A lane reset alone resets no core register and does not affect the
register port, and at most the two records that start after its release
are lost. The ``TEMPLATE`` taps have no reset and must be written before
the first fit.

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
on run 46, and the SoC's test controller must leave that tree time to
settle between each change and the next ``test_clk`` edge. In mode
``func`` each ``scan_out`` bit is the output of its chain's last register,
so its value must not be relied on.

6.2 Chains
----------

The chains are stitched by location after global placement. Each chain
begins and ends on a core register, and none ends on a synchronizer's first
stage. Chains 0 to 3 each carry one lane's registers as a middle segment,
entered through a lockup latch on the core tree and left through one on
the lane tree, each clocked by the tree of the register before it. The
latches are ``sky130_fd_sc_hd__dlxtn_1`` cells, open while their clock is
low, named ``u_scan_lockup_K_N``, and they add no shift cycle. The chains
of run 46 are listed below from the stitch's chain report, which is the
same as run 40's.

.. table:: Scan chains, run 46

   ====== ========== ======== ==========================================
   Chain  Registers  Lockups  Registers by domain, from ``scan_in``
   ====== ========== ======== ==========================================
   0      3,945      2        core 1,816, lane 0 516, core 1,613
   1      3,945      2        core 1,122, lane 1 516, core 2,307
   2      3,945      2        core 25, lane 2 516, core 3,404
   3      3,945      2        core 229, lane 3 516, core 3,200
   4      3,945      0        core 3,945
   5      3,945      0        core 3,945
   6      3,945      0        core 3,945
   7      3,951      0        core 3,951
   ====== ========== ======== ==========================================

The chains hold 31,566 registers in all. A full load or unload takes as
many ``test_clk`` cycles as the longest chain, 3,951, which is 158.04 us at
25 MHz. ``make scan-shift`` traced the chains of run 46's final netlist,
found them equal to the stitch's report, and shifted a pattern through
all 8 in the simulator over 11,989 cycles with every chain passing. Each
of the 848 reset nets that the shift watched stayed high over the whole
shift. Hold in mode ``shift`` is met at all corners in the whole sign-off
run of run 46, with +0.057 ns at ff as the worst.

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
the output of the ECO stage. The abstract, the stand-alone SDCs and the six
models are also committed with the block's sources by ``make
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

8.3 Checks
----------

``make views`` itself refuses a GDS whose pins lack their labels, a netlist
that differs from the flow's final one and an abstract with a pin off the
L's edges or in the notch. These checks passed when the views of run 46
were built, with 311 pins labelled in the GDS and 166,351 instances equal
to the flow's netlist.

``make views-check`` reads each stand-alone SDC back in a fresh timing
session with the netlist and each corner's SPEF. Its worst setup and hold
slack, and its slack at every endpoint whose worst path starts or ends at a
port, must lie within 2% of the mode's period of sign-off's (0.2 ns in mode
``func``, 0.8 ns in mode ``shift``). Each model arc must match the timing of
its port in the netlist within 50 ps. ``make views-check-bad`` sees each of
these checks refuse a spoiled view.

``make signoff`` reached both checks before the whole sign-off run had
been made, and both stopped there on sign-off's missing timing report
(section 9). They were run again on the same build after the whole
sign-off run of run 46, and both passed. The results are listed below.

.. table:: View checks against the whole sign-off run of run 46

   ====================================== ====================== ==========================================
   Check                                  Limit                  Run 46
   ====================================== ====================== ==========================================
   worst setup and hold slack by the      2% of the period       equal to sign-off's at every mode and
   stand-alone SDCs                                              corner
   slack at port endpoints by the         2% of the period       3 ps at most (mode ``shift``, ss and ff)
   stand-alone SDCs
   model arcs against the port timing     50 ps                  10 ps at most, ``pt_data[34]`` late fall
                                                                 in mode ``shift`` at ss
   every spoiled view refused             all                    all (``make views-check-bad``)
   committed views equal to built ones    equal                  the abstract, both SDCs and the six
                                                                 models equal (sign-off)
   ====================================== ====================== ==========================================

9. Sign-off Status
==================

``make signoff`` of run 46 passed the sign-off command the options
``--record --release`` together. The command refuses that pair, because a
release compares its figures with the record and the record must be
written by a run of its own, so it stopped at once with the line below and
gave no verdict.

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` went on to the project's own checks and their bad inputs.
The whole sign-off run was then made on the same build with ``--record``
alone, and it exited with 0. Its report gives the verdict ``PASS``, not as
a release run, and no check was left unrun. Its last line was:

.. code-block:: text

   SIGNOFF PASS waxwing: 30 passed; not applicable: frozen, levels, faults, record

The record check is not applicable because the run wrote its 14 main
figures to the record and compared none. A run with ``--release`` was made
on the same build afterwards, and its verdict is given with release 1.1
(Waxwing-KRP, section 3.3). The pending list of the sign-off configuration
is empty, so no own check passed by a pending row. The verdicts of the
sign-off checks are listed below.

.. table:: Sign-off checks, whole sign-off run of run 46

   ================ ==========================================================================
   Verdict          Checks
   ================ ==========================================================================
   passed (30)      lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
                    structure, crossings, placement, macros, grid, routing, antenna, power,
                    ir, drc (0 violations), lvs, corners, parasitics, slack, clocks,
                    electrical, sdc, constrained, exceptions, rebuilt, goals
   failed           none
   open             none
   not applicable   frozen, levels, faults, record
   ================ ==========================================================================

The project's own checks ran in ``make signoff`` on the final layout, each
followed by its bad case. The view checks compare with the timing of the
whole sign-off run, which the refused call had not written, so both
stopped there on the missing timing report, and ``make signoff`` exited
with 2. They were run again on the same build after the whole sign-off
run. The results are listed below.

.. table:: Own checks of run 46

   ====================================== ==========================================================
   Check                                  Result
   ====================================== ==========================================================
   routed layout against the floorplan    pass, 22 of 22 items
   clock trees (section 3.2)              pass, every tree within both limits at ss and ff by the
                                          ECO stage's extraction, ``core_clk`` at ss 4.124 ns and
                                          0.682 ns
   Gray bus spread and launch             pass, widest spread 1.308 ns against 1.5 ns and latest
                                          launch 2.132 ns against 8 ns, both on lane 0's write
                                          pointer at ss
   utilization over the L                 pass, 55.68% against 56%
   scan shift (section 6.2)               pass, 8 chains traced and shifted over 11,989 cycles
   control outputs after reset            pass, 4 of 4 known over 442 cycles
   equivalence of the final netlist       proved, with ``scan_en`` held at 0
   with the RTL
   hand-off views (section 8.3)           pass when run after the whole sign-off run, stopped on
                                          the missing timing report within ``make signoff``
   ====================================== ==========================================================

Each own check has a bad input that it must refuse. The bad inputs and
their outcomes are listed below.

.. table:: Bad inputs of the own checks, run 46

   ====================================== ==========================================================
   Bad input                              Outcome
   ====================================== ==========================================================
   floorplan with planted faults          refused, every fault found (11 checks failed)
   four delay cells on a leaf net of      refused, ``lane_clk0`` at ss 7.109 ns of insertion and
   ``lane_clk0``                          5.525 ns of skew
   eight delay cells on one bit of lane   refused, spread 9.521 ns and launch 10.310 ns at ss
   1's write pointer
   one buffer grown to 1 mm square        refused, 60.93% against 56%
   two scan neighbours swapped            refused by the trace and by the shift
   ``pt_valid`` without its reset         refused, ``pt_valid`` unknown in reset
   an AND gate of the synthesized         refused, not equivalent
   netlist made an OR
   spoiled SDC, model, GDS, netlist and   refused, all five, when run after the whole sign-off run
   abstract
   ====================================== ==========================================================

The verdict line of the whole sign-off run is SIGNOFF PASS, every own
check passed and every bad input was refused, so the block is signed off
by run 46. The view checks and their bad inputs passed only in their
second call, and ``make signoff`` itself exited with 2 because of the
refused sign-off call and the two view checks that stopped within it.

Some figures were not checked on run 46. They are listed below with the
reason.

.. table:: Not checked on run 46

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
   2,714 of 95,486 compare points of      they rest on 20,000 random cycles, and the final netlist's
   sign-off's RTL comparison              own comparison with the RTL is a proof
   clock crossings in mode ``shift``      not searched by sign-off, because the mode only shifts
   ====================================== ==============================================================

The items that are met are listed below with the figures of run 46
(Waxwing-KRP, section 1).

.. table:: Met

   ====================================== ================== ============================ ======================
   Item                                   Limit              Run 46                       Source
   ====================================== ================== ============================ ======================
   setup, both modes, every corner        0 ns               +0.053 ns (``func``, ss)     whole sign-off run
   hold, both modes, every corner         0 ns               +0.057 ns (``shift``, ff)    whole sign-off run
   clock-pin slew at tt                   150 ps             127 ps                       whole sign-off run
   pins over the slew limit               none over 0.5 ns   none, worst 0.421 ns at an   whole sign-off run
                                                             SRAM address pin at ss
   router violations, DRC, LVS,           0, 0, clean, 0     0, 0, clean, 0               whole sign-off run
   antenna nets
   static IR drop per rail                3% (54 mV)         0.70% on ``VDD``, 0.72%      whole sign-off run
                                                             (12.92 mV) on ``VSS``
   port registers from the mean arrival   sign-off's bars    0.238 ns against 0.5 ns      whole sign-off run
                                          (section 4)        (``core_clk``, ss)
   sustained point rate                   10 cycles per      10.000                       whole sign-off run
                                          point
   bench runs                             all pass           20 of 20 items               whole sign-off run
   bench on both netlists                 all pass           24 of 24                     whole sign-off run
   line and branch coverage               90%                100%, 100%                   whole sign-off run
   mutants caught                         85%, 70%           90% (27 of 30), 95% (19 of   whole sign-off run
                                                             20)
   equivalence with the RTL               proved             proved                       ``make equivalence``
   utilization over the L                 56%                55.68%                       ``make utilization``
   clock trees at ss and ff               section 3.2        met, ``core_clk`` skew at    ``make clock-check``
                                                             ss 0.682 ns
   Gray bus spread and launch             1.5 ns, 8 ns       1.308 ns, 2.132 ns (ss)      ``make gray-check``
   scan shift through all chains          all                8 of 8                       ``make scan-shift``
   control outputs known after reset      all                4 of 4                       ``make fourstate``
   ====================================== ================== ============================ ======================

10. Release 1.2
===============

10.1 Register Behaviour
-----------------------

In release 1.2 a write of 1 to ``STATUS`` bit 12+N clears lane N's
underflow flag, which release 1.1 cleared only by a core reset. A write of
0 leaves it, and an underflow in the write's decode cycle wins. The flag is
set again in every cycle in which the lane stays empty while deskew is
aligned, and the port-level window of about three core cycles in which a
clear and an underflow may meet either way is stated in the interface,
section 4. ``overflow`` is still cleared only by a reset of the lane or
core. Software that clears ``template_error`` should write 0x00010000,
because a write of all ones now also clears the underflow flags, and the
two releases return the same ``ID``. Ports, pins, timing budgets, modes,
scan chains and resets are unchanged.

10.2 Cells and Nets
-------------------

The ECO was made on release 1.1's routed layout (Waxwing-KRP Runs,
functional ECO of release 1.2). The input cones of the four underflow flags
(``u_lane_deskew.underflow[3:0]``) were copied from a synthesis of the
patched RTL: 46 gates, beside 18 gates of the cones that equal cells already
in the layout. The repair added 23 buffers on the new nets from the
register bank at the south edge to the deskew below the notch, 69 cells in
all. The last gate of each old cone (``_132662_``, ``_118860_``,
``_107028_``, ``_132663_``) lost its loads and was removed. No start cell
moved or changed size, and no clock cell changed. The ECO script routed 131
nets again, the new ones and those that gained or lost a pin, and the
router moved the wires of some neighbours too. Sign-off's frozen check
counted 165 nets rerouted and holds ports, pins, pin order, outline,
placement and clock tree equal to release 1.1's.

10.3 Figures
------------

The figures that the ECO moved are listed below. Release 1.1's are from
run 46 and release 1.2's from run 49, ``make signoff`` of commit efb4439 in a clean clone
(Waxwing-KRP, section 3.2). Every other figure of section 9 holds for both.

.. table:: Figures of release 1.1 and release 1.2

   ====================================== ================== ================== ======================
   Item                                   Run 46             Run 49             Source
   ====================================== ================== ================== ======================
   setup, both modes, every corner        +0.053 ns          +0.053 ns          whole sign-off run
   hold, both modes, every corner         +0.057 ns          +0.058 ns          whole sign-off run
   static IR drop, ``VDD`` and ``VSS``    0.70%, 0.72%       0.70%, 0.72%       whole sign-off run
   power at the workload                  319.0 mW           319.3 mW           whole sign-off run
   clock-pin slew at tt                   127 ps             127 ps             whole sign-off run
   worst pin slew                         0.421 ns           0.421 ns           whole sign-off run
   synthesized cells                      113,079            112,682            whole sign-off run
   rtl compare points on random cycles    2,714 of 95,486    2,718 of 95,486    whole sign-off run
   ``core_clk`` insertion, skew at ss     4.124, 0.682 ns    4.126, 0.683 ns    ``make clock-check``
   ``core_clk`` insertion, skew at ff     1.552, 0.246 ns    1.552, 0.246 ns    ``make clock-check``
   widest Gray spread, latest launch      1.308, 2.132 ns    1.305, 2.132 ns    ``make gray-check``
   utilization over the L                 55.68%             55.68%             ``make utilization``
   ====================================== ================== ================== ======================

The hand-off views of release 1.2 are in ``handoff/eco1/``. Their pins,
outline and obstructions equal release 1.1's. The SDCs name another
reference register for the port delays, because the register nearest the
mean clock arrival changed with the new extraction, and the timing models
moved by a few picoseconds. Run 49's whole sign-off run gave SIGNOFF PASS
with 32 checks passed, levels and record not applicable, and every own
check passed on the ECO's layout with its bad input refused. ``signoff run
--release`` on the same build gave SIGNOFF PASS with 33 checks passed
(record 16 of 16).

10.4 Sign-off's Clock Skew Figure
---------------------------------

Sign-off's report carries one ``clock_skew_ns`` figure, 0.883 ns in run 46,
which no check holds to a limit. It is the largest spread of any clock in
any mode and corner, with each register and latch taken at the clock edge
that opens it, as the mean of its early and late arrival. In run 46 it
belongs to ``test_clk`` in mode ``shift`` at ss: the latest sink is the lane
3 lockup latch ``u_scan_lockup_3_7`` on the falling edge of its clock, at
4.738 ns, and the earliest a fit engine register at 3.855 ns. The falling
edge reaches that latch 0.277 ns after the rising edge, because the lane 3
clock mux and the test clock's delay cells are slower to fall. The 5% OCV
derates cancel in the mean and move the figure by less than 1 ps, and the
extraction is the same as the own clock check's.

The specification's skew (section 9.4) is the spread of the rising edge
over every register and latch clock pin of one tree, which is how the tree
is built and balanced, and the own check measures it so: 0.682 ns for
``core_clk`` at ss in run 46. Taken on the rising edge in mode ``shift``,
``test_clk`` spreads by 0.683 ns over the same sinks, and no limit of the
specification applies to ``test_clk``. Taken at each latch's opening edge,
as sign-off takes it, ``core_clk`` in mode ``func`` spreads by 0.773 ns at
ss, set by the lockup latch ``u_scan_lockup_2_4``, whose falling edge
arrives 0.171 ns after its rising edge. The lockup latches carry scan data
only, so this figure bounds no functional path. It is listed among the
weaknesses, since a reading of the skew at each sink's opening edge would
put the core tree 0.073 ns over its limit.


11. Release 1.3
===============

11.1 What Changed
-----------------

Release 1.3 is release 1.2 with 155 islands of spare cells in its routed
layout, ready for a later change in the metal layers alone. Ports, pins,
pin order, outline, placement of every start cell, clock trees, netlist
connections, function, modes, scan chains, resets and SDCs are unchanged.
The timing models moved by up to 17.6 ps (section 11.3).
The islands' cells, their placement and the rules of their use are given
in the specification, section 9.5. The island map,
``handoff/eco2/spare_islands.tsv``, lists each island's centre, box, unit,
tie net and cells for whoever makes the next change.

Each island holds two inv_2, two nand2_2, one nor2_4, one a21o_2, one
o21a_2, one mux2_2, one buf_2, two dfrtp_2 and one conb_1, named
``spare_NNN_KIND``. Every input is tied low by the island's own tie cell
on the net ``spare_NNN_tie_lo``, so the flops hold reset with clock and
data low, and every output is open. The spare flops are not on a scan
chain and are no clock sinks. A fix that uses one leaves it outside the
chains.

11.2 Cost
---------

The spares add 1,860 cells and 18,812 um2 of cell area, which raises the
utilization over the L from 55.68% to 55.89% (``make utilization``). Their
leakage, from the kit's Liberty averages, is 8.8 nW at tt and 12.5 uW at
ss, 100 C. Their outputs never switch, so they add no dynamic power. The
tie nets are 155 short nets inside the islands, with a median half
perimeter of 34 um. To route them, the router moved the wires of 640
neighbouring nets, none of them a clock net.

11.3 Figures
------------

The figures of release 1.3 are listed below beside release 1.2's. Release
1.2's are from run 49 and release 1.3's from run 55, ``make signoff`` of
commit b4da19d (Waxwing-KRP, section 3.1). Every other figure of sections 9
and 10 holds.

.. table:: Figures of release 1.2 and release 1.3

   ====================================== ================== ================== ======================
   Item                                   Run 49             Run 55             Source
   ====================================== ================== ================== ======================
   setup, both modes, every corner        +0.053 ns          +0.050 ns          whole sign-off run
   hold, both modes, every corner         +0.058 ns          +0.057 ns          whole sign-off run
   static IR drop, ``VDD`` and ``VSS``    0.70%, 0.72%       0.70%, 0.72%       whole sign-off run
   power at the workload                  319.3 mW           319.3 mW           whole sign-off run
   clock-pin slew at tt                   127 ps             127 ps             whole sign-off run
   worst pin slew                         0.421 ns           0.421 ns           whole sign-off run
   ``core_clk`` insertion, skew at ss     4.126, 0.683 ns    4.127, 0.683 ns    ``make clock-check``
   ``core_clk`` insertion, skew at ff     1.552, 0.246 ns    1.553, 0.246 ns    ``make clock-check``
   worst lane insertion, skew at ss       1.800, 0.207 ns    1.802, 0.207 ns    ``make clock-check``
   widest Gray spread, latest launch      1.305, 2.132 ns    1.305, 2.132 ns    ``make gray-check``
   utilization over the L                 55.68%             55.89%             ``make utilization``
   ====================================== ================== ================== ======================

The worst setup path lost 2.6 ps, because one of its nets was among the
neighbours that the router moved and its launch clock arrives 1 ps later
through coupling to the new wires (Waxwing-KRP Runs, spare-cell ECO,
section 5). The core tree's insertion rose by 1 ps for the same reason. No
clock cell, sink or wire changed. The hand-off views of release 1.3 are in
``handoff/eco2/``, and those of releases 1.2 and 1.1 stay in
``handoff/eco1/`` and ``handoff/``. Their pins and outline equal release
1.2's and the SDCs are unchanged. The abstract's antenna figures of one
pin changed, and the timing models' area grew by the spares' 18,812 um2.
Their arcs moved by up to 17.6 ps at ss (5.7 ps at ff), on the
clock-to-output of ``enc_ready``, two of whose nets were among the moved
neighbours, so the SoC should time release 1.3 with its own models; the
port budgets of section 4 still hold.
