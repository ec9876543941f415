==========================
Placement Regions
==========================

1. Finding
==========

With enable flip-flops mapped and the register-port and operand fixes in
the RTL, the placed design missed the stage's target of -0.5 ns by 2.9 ns
(run 6). All 21 failing endpoints lay in engines 2 and 3, on the path from
a template tap through the operand multiplexer into the first stage of a
multiplier:

.. code-block:: text

   Startpoint: u_fit_engine[3].u_engine.u_template_store.taps[43]$_DFF_P_
   Endpoint: u_fit_engine[3].u_engine.u_correlator.product_high[3][14]$_DFF_P_
        1    0.027    0.141    0.588    2.248 v _139958_/X (sky130_fd_sc_hd__mux2_4)
        1    0.061    0.277    0.411    3.106 ^ rebuffer64090/X (sky130_fd_sc_hd__buf_4)
        1    0.068    0.306    0.505    3.611 ^ load_slew68071/X (sky130_fd_sc_hd__buf_4)
                                       -3.411   slack (VIOLATED)

Nearly 3 ns of that path is buffered wire. Engines 0 and 1 met the same
paths with 0.35 and 0.31 ns to spare, so the RTL's stage split holds and the
placement was the cause. Nothing held a unit to its place, and the global
placer had stretched engine 3 into a band along the south leg from the bend
to the east end. Its registers spread over 1,830 x 770 um, its template
store over 1,560 um, and its product registers sank to the south edge
(y 52 um) beside line buffer 2. Engine 2 spread over 1,940 um from the bend
past record bank 2. Lane receive and deskew lay on the west edge, about
1,800 um from the notch's inner corner, against the 400 um of the
specification's logic regions.

2. Fix
======

``flow/logic_regions.tcl`` (before the first global placement) fences
engines 2 and 3, lane receive with the deskew, and the point output, after
the specification's logic regions. Synthesis is flat, so only registers
keep their unit's name. Each unit is therefore seeded from its registers
and grown gate by gate over nets of up to 40 pins, all units at once, and a gate that
two units reach in the same step joins none. Each record bank's read
registers join the engine that reads the bank. Each fence is sized from its
unit's cell area as listed below.

.. table:: Fences

   ================ ======================================================= ========== ==========
   Unit             Place                                                   Fill       Area (mm2)
   ================ ======================================================= ========== ==========
   engine 3         south leg, from the east edge westward, between the     65%        0.382
                    banks and 30 um above the line buffers
   engine 2         west of engine 3 behind a 20 um channel, into the bend  65%        0.381
   lane units       an L at the notch's inner corner, 30 um off its edges   46%        0.225
   point output     beside line buffer 1, above the south port group        50%        0.095
   ================ ======================================================= ========== ==========

The south leg is 1,983 um long, and the two engines with the channel
between them need 2,006 um at 65%, so engine 2 starts 24 um west of the
bend. The strips along the line buffers and the notch's edges stay outside
the fences, for the motion compensator and the port buffers.

Every region is closed to cells outside its group, and the design repair's
new buffers join no group, so ``flow/region_buffers.tcl`` (after the
repair, before legalisation) adds each cell of no group that stands inside
a fence, or within 10 um of its edge, to that fence's group. With the
fences 5 um below the banks and no such margin, the buffers at the record
banks' read pins were legalised up to 300 um away, and 15 read pins broke
their 0.03 pF limit.

3. Result
=========

The figures before and after are listed below. Timing is at placement,
with ideal clocks and wires estimated from the placement.

.. table:: Placed design with and without fences

   =============================== =================== ===================
   Figure                          Run 6, no fences    Run 7, fences
   =============================== =================== ===================
   setup WNS (ss)                  -3.411 ns           +0.093 ns
   setup TNS (ss)                  -25.7 ns            0.0 ns
   failing setup endpoints         21                  0
   hold WNS (ff)                   +0.015 ns           +0.024 ns
   max-slew violations (0.5 ns)    12                  9, worst 0.57 ns
   max-capacitance violations      0                   0
   placed cell area                1.964 mm2           1.925 mm2
   utilization over the L          63.1%               62.6%
   lane registers to inner corner  1,821 um median     227 um median,
                                                       382 um at most
   =============================== =================== ===================

.. code-block:: text

   logic regions: engine_2  17593 cells 0.248 mm2 in 0.381 mm2 (65%) (1968 487 2960 871)
   logic regions: engine_3  17583 cells 0.248 mm2 in 0.382 mm2 (65%) (2980 487 3974 871)
   logic regions: lanes      5303 cells 0.105 mm2 in 0.225 mm2 (46%) (1698 1033 1962 1592) (1962 1033 2256 1297)
   logic regions: u_point_out   1965 cells 0.048 mm2 in 0.095 mm2 (50%) (1496 41 1726 457)
   region buffers: 3923 cells joined a fence
   worst slack max 0.093
   worst slack min 0.024

The worst endpoint is now in engine 0's window store
(``difference[30][10]``, +0.093 ns), and engine 2's former worst endpoint
(``product_low[14][19]``) has +0.606 ns. The floorplan and scan check and
the early sign-off run (lock, placement, exceptions, constrained, sdc)
pass on run 7.

4. Variants
===========

The variants below were placed and timed the same way and set aside.
Joining every cell of no group by its nets, not only buffers, stopped
legalisation, with 52,693 sites too few in the fences.

.. table:: Variants

   ============================================ ========== ====================== ==========================================
   Variant                                      WNS (ns)   Slew / cap violations  Reason set aside
   ============================================ ========== ====================== ==========================================
   engines 2, 3 and lanes, 5 um below the banks +0.099     8 / 15                 read pins' buffers legalised far away
   as run 7 without the point output fence      -0.259     11 / 0                 point output placed 1,700 um from its ports
   as run 7 with engines 0 and 1 fenced below   -0.110     75 / 17                the timing-driven placer's buffers, which
   their banks                                                                    join no group, were left in the strips
                                                                                  beside the banks
   as run 7, timing-driven placement off        -1.150     11 / 0                 register bank and angle merge paths fail
   engines 0 and 1 fenced, buffers also joined  -2.452     913 / 13               buffers dragged into fences, nets broken
   by their nets
   ============================================ ========== ====================== ==========================================

5. Open
=======

Engines 0 and 1 are not fenced. Engine 1 is placed in the bend above the
port group, 1,200 to 2,100 um below record bank 1, rather than in the west
leg under its bank, and its endpoints still meet with 0.42 ns to spare.
Fencing both engines below their banks met the stage's target too
(-0.110 ns) but left 92 limit violations, so that step waits for the clock
tree, where the repair runs again. The echo detector is not fenced and lies 1,100 um (median) from
the notch's inner corner, against the 400 um of the logic regions.

No RTL path is left that only the RTL can fix at this stage. The nine
slew violations (0.50 to 0.57 ns) are left to the repair after the clock
tree. The clock tree, hold after the tree and routing were not run on this
placement. The tree's buffers and the later repairs join no group either,
so the clock tree step must add them to their fences in the same way before
its legalisation.
