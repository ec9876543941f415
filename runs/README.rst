=================
Waxwing-KRP Runs
=================

1. Runs
=======

The flow runs that decided something are listed below, in the order in
which they were made, each with its record. All ran at full size with the
Makefile's targets on 8 threads. Setup and hold figures are at the slow and
the fast corner with ideal clocks unless the record says otherwise, and they
rest on the SRAMs' typical-only views under a 10% derate, so they are
estimates where an SRAM pin is on the path. Cell area is that of the placed
standard cells, taps and buffers included.

.. table:: Flow runs

   ==== ============================== =============== ========= ========= ========= ================ ======= ==========
   No.  Run                            Stage reached   WNS (ns)  TNS (ns)  Hold (ns) Overflow         Router  Cell area
                                                                                     (tracks)         DRC     (mm2)
   ==== ============================== =============== ========= ========= ========= ================ ======= ==========
   1    engine-count sweep             synthesis       --        --        --        --               --      0.68-1.64
   2    first placement                global route    -0.782    -52.4     +0.134    17,785, failed   --      1.95
   3    channel guides                 detailed route  -3.135    -79.1     --        779, passed      0       1.95
   4    polygon die                    detailed route  --        --        --        passed           72      1.95
   5    reset bound, placement         placement       -0.919    -67.1     +0.037    --               --      1.95
   6    enable flip-flops, placement   placement       -3.411    -25.7     +0.015    --               --      1.96
   7    logic regions                  placement       +0.093    0.0       +0.024    --               --      1.93
   8    first route of run 7           detailed route  -1.206    -26.7     +0.147    0 after repair   0       1.93
   9    scan chains stitched           detailed route  -3.876    -15.6     +0.125    passed           0       --
   10   lockup paths excepted          detailed route  +0.122    0.0       +0.125    passed           0       2.08
   11   clock cell list                detailed route  -0.953 s  -12.9 s   +0.123 s  passed           0       2.07
   12   freeze outline                 detailed route  --        --        --        passed           0       --
   13   fitted wire RC                 global route    --        --        --        958%, failed     --      --
   14   sign-off fixes, bank channel   global route    --        --        --        939%, failed     --      --
   15   fences open after placement    detailed route  --        --        --        passed           0       2.15
   16   run 15 on 8 threads            detailed route  -2.546 s  -42.2 s   -0.870 s  passed           0       2.15
   17   engine fences at 55%           global route    --        --        --        failed           --      --
   18   engine fences at 50%           detailed route  -2.236 s  -32.5 s   +0.118 s  passed           0       --
   19   run 18 on 8 threads            stopped         --        --        --        --               --      --
   20   read registers at their pins   global route    --        --        --        3,442, failed    --      --
   21   overflow accepted in global    detailed route  --        --        --        passed           0       --
        route, buffers followed
   22   run 21 rebuilt                 detailed route  -2.011 s  -57.5 s   +0.143 s  passed           0       --
   23   a fence for every unit, clocks detailed route  -3.261 s  -831.6 s  -0.042 s  passed           0       2.240
        at the inner corner
   24   bank channel over the engine   detailed route  -4.134 s  -262.0 s  +0.057 s  passed           0       2.200
        fence gap, release registers
        fenced
   25   core mux at the sinks'         detailed route  -2.188 s  -655.9 s  +0.076 s  passed           0       2.214
        minimax point, 3-cell chain
   26   template registers, scan_en    stopped         --        --        --        --               --      --
        untimed in the flow
   27   no rows beside macros, no      detailed route  +0.480 s  0.0 s     +0.113 s  passed           0       2.136
        repair at the floorplan
   28   run 27 with the tree's skew    detailed route  +0.171 s  0.0 s     +0.110 s  passed           0       2.119
        bounded
   31   run 28 from a clean build, and detailed route  -0.010 s  -0.022 s  met s     passed           0       2.073
        the ECO stage
   32   recovery kept above the        detailed route  +0.040 e  0.0 e     met e     passed           0       2.074
        repair's setup margin
   33   clock leaves into their        detailed route  +0.064 e  0.0 e     met e     passed           0       2.068
        fences
   34   every clock level into its     detailed route  +0.024 e  0.0 e     met e     passed           0       2.071
        fence, recovery rule G
   35   run 34 from a clean checkout   detailed route  +0.024 e  0.0 e     met e     passed           0       2.071
   36   first tree buffers by their    detailed route  +0.031 e  0.0 e     met e     passed           0       2.088
        gates, clock drivers sized,
        Gray bound, slew reserve
   37   run 36 without the reserve,    detailed route  +0.066 e  0.0 e     met e     passed           0       2.069
        a third ECO round
   38   run 36 without the reserve, no detailed route  +0.004 e  0.0 e     met e     passed           0       2.069
        steps to size 1 on long nets
   39   run 37 with a 0.3 ns skew      stopped         --        --        --        --               --      --
        bound for the tree
   40   run 37 from a clean checkout   detailed route  +0.065 s  0.0 s     +0.059 s  passed           0       2.069
   41   tree with a load ratio and a   detailed route  --        --        --        passed           0       --
        sink slew bound
   42   run 41 with clock cells of     stopped         --        --        --        --               --      --
        sizes 8 and 16
   43   run 41 with size-16 clock      detailed route  +0.053 e  0.0 e     +0.064 e  passed           0       2.053
        cells only
   44   run 43 from a clean checkout   stopped         +0.053 s  0.0 s     +0.064 s  passed           0       2.053
   45   lockup latch leaves delayed    detailed route  +0.053 e  0.0 e     +0.057 e  passed           0       2.053
   46   run 45 from a clean checkout   detailed route  +0.053 s  0.0 s     +0.057 s  passed           0       2.053
   47   release 1.2 ECO, start nets    ECO route       +0.052 e  0.0 e     +0.058 e  passed           0       2.053
        held
   48   release 1.2 ECO, changed nets  ECO route       +0.052 e  0.0 e     +0.058 e  passed           0       2.053
        free for repair
   49   run 48 from a clean checkout   ECO route       +0.053 s  0.0 s     +0.058 s  passed           0       2.053
   50   release 1.3 spares, every net  ECO route       --        --        --        passed           0       2.072
        plain
   51   clock nets held                stopped         --        --        --        --               --      --
   52   off clock wires, via boxes     stopped         --        --        --        passed           35,791  2.072
   53   exact vias, second plain route ECO route       --        --        --        passed           0       2.072
   54   rule spacing kept              ECO route       +0.050 e  0.0 e     +0.057 e  passed           0       2.072
   55   run 54 from a clean checkout   ECO route       +0.050 s  0.0 s     +0.057 s  passed           0       2.072
   56   release 1.4, sample marks      placement,      --        --        --        --               --      --
                                       stopped
   57   two fences at 0.53             spare stage,    +0.069 e  0.0 e     +0.106 e  passed           0       2.126
                                       stopped
   58   missing nets not held          spare stage     +0.069 e  0.0 e     +0.107 e  passed           0       2.146
   59   detour buffers                 spare stage     +0.069 e  0.0 e     +0.106 e  passed           0       2.146
   60   run 59 from a clean clone      spare stage     +0.070 s  0.0 s     +0.106 s  passed           0       2.146
   61   area price of the period 0.3,  detailed route  --        --        --        passed           --      2.169
        release 1.4's netlist
   62   slack beyond target to area    detailed route  +0.123    0.0       --        passed           --      2.145
   63   no timing-driven placement     global route,   -1.189    -5.0      --        --               --      --
                                       stopped
   64   area price of the period 0     detailed route  --        --        --        passed           --      2.160
   65   placement repairs dropped      detailed route  +0.119    0.0       --        passed           --      2.145
   66   later placement repair only    global route    -7.758    -738.7    --        141,645          --      --
   67   runs 62 and 65 together        clock tree      -3.646    -63.8     --        --               --      --
   68   release 1.5, gated queues      spare stage     +0.084 e  0.0 e     +0.057 e  passed           0       2.083
   69   template words gated           detailed route  --        --        --        passed           --      2.067
   70   tree evened by the builder     clock tree      --        --        --        --               --      --
   71   small gates one level up       detailed route  --        --        --        passed           --      --
   72   buffers below small gates      detailed route  --        --        --        passed           --      2.056
        removed
   73   gate clones                    clock tree      --        --        --        --               --      --
   74   stronger gate cell             clock tree      --        --        --        --               --      --
   75   run 68 without run 62's        detailed route  --        --        --        passed           --      2.139
        setting
   76   recovery at the route stage    global route,   -0.09     -0.44     --        --               --      --
                                       stopped
   77   release 1.5 in a clean clone,  spare stage     +0.084 s  0.0 s     +0.059 s  passed           0       2.079
        sign-off failed (rtl, slew)
   78   recovery at the route stage,   detailed route  -0.243    -1.5      --        passed           --      --
        trees held
   79   run 77 with the ECO stage's    ECO stage,      --        --        --        passed           --      --
        new rules, hold margin 0.05    stopped
   80   release 1.5 from a clean clone spare stage     +0.065 s  0.0 s     +0.055 s  passed           0       2.086
   81   run 77's netlist, memories     ECO stage       --        --        --        passed           0       --
        mended
   82   tree-stage setup repair of     ECO stage,      -0.040    -0.0      --        passed           --      --
        failing paths only             stopped
   83   core mux mux2_8, early leaves  spare stage     +0.063 e  0.0 e     +0.052 e  passed           0       2.088
        delayed, scan trees repaired
   84   run 83 without the route       spare stage     +0.055 s  0.0 s     +0.051 s  passed           0       2.065
        stage's repair, hold repaired
        to its margin only
   85   run 84 in a clean clone, scan  spare stage     +0.041 s  0.0 s     +0.051 s  passed           --      --
        trees at a 30% margin
   86   size-1 cells barred from the   ECO stage,      -0.804 e  --        +0.051 e  passed           --      --
        scan tree repair               stopped
   87   other nets held through the    spare stage     +0.056 e  0.0 e     +0.052 e  passed           --      --
        scan tree repair
   88   slew margin 20%, size-1 scan   ECO stage       +0.050 e  0.0 e     --        passed           --      --
        drivers over 50 um to size 4
   89   scan trees only upsized in the ECO stage       +0.049 e  0.0 e     +0.052 e  passed           --      --
        last ECO round
   90   release 1.5 in a clean clone,  spare stage     +0.053 s  0.0 s     +0.052 s  passed           0       2.066
        size-1 scan drivers to size 4
        in every round
   ==== ============================== =============== ========= ========= ========= ================ ======= ==========

Run 3's setup figure is after the global route's repair with the clock tree
built, and it is set by the reset bound that run 5 corrects. Run 4 is the
polygon die of run 3's layout otherwise unchanged. The area of run 1 is the
synthesized cell area over engine counts 1 to 5. Run 6 is the RTL with
enable flip-flops and the register-port and operand fixes, and run 7 adds
the fences of the logic regions to it.

From run 9 on the figures marked s are sign-off's, with its extraction, at
ss for setup and at the worst corner of mode func for hold. Those marked e
are the ECO stage's own timing of the final layout on parasitics extracted
with sign-off's rules (``make eco``), with hold met in both modes at every
corner. Run 32 is the second ECO round tried on run 31's first round, which
a clean build then repeated. The others are
the flow's estimates after the clock tree, with propagated clocks. Run 9's
setup is set by the lockup latches' paths between the lane and core
clocks, which run 10 excepts. Runs 12 to 16 use the outline derived at RTL
freeze (4,278.0 x 2,850.6 um). Runs 13 and 14 stopped in global routing
with a local overflow, given as the worst share of a gcell's tracks asked
for, where the engines' new buffers crowded the channel between record
banks 2 and 3. Run 16 is run 15 rebuilt in the project's build folder at
the Makefile's 8 threads, with the same cells (248,154 placed instances).
Run 22 is the first landing's flow. From run 23 on the runs are described
in ``closure.rst``. Run 31's figures are from sign-off's subset in CI, and
its hold is met in both modes. Run 38's ECO stage ran on 7 threads, beside
another run, and runs 37 and 38 share run 36's flow. Runs 41 to 45 are
described in ``clock_trees.rst``, sections 6 and 7: run 41 was read with
the own clock check after ``make final`` only, run 42 was stopped in its
ECO stage, and run 44, the whole ``make signoff`` of commit 2a2a88e, was
stopped in its sign-off run after its slack check (run 43's figures are
from sign-off's slack, electrical and clocks checks on that layout). Run
46 is the whole ``make signoff`` of commit 65d7120. Runs 47 to 49 are
release 1.2's functional ECO and runs 50 to 55 release 1.3's spare-cell
ECO, each described in its record. Runs 50 to 54 were built in the
development build, where run 52's router count is the held route's, which
reads the held clock vias twice, and its layout was not kept. Run 54's
slack is the ECO stage's own timing of its extraction. Run 55 is the whole
``make signoff`` of commit b4da19d in a fresh clone. Runs 56 to 60 are
release 1.4's new layout with its spare islands, whose cell area includes
the spares; run 60 is its whole ``make signoff`` in a clean clone. Runs 61
to 85 are release 1.5's, described in ``release_1_5.rst``. Run 82's slack
is the route stage's estimate, and the slack of runs 84 and 85 is from
sign-off's slack and electrical checks on their spare stage. Runs 85 to 90
share one clean clone and its flow stages, and each rebuilt only the ECO
and spare stages.

2. Records
==========

The records below give the cause, the fix and the figures of each run.

.. table:: Records

   ========================== ======================================================================
   Record                     Subject
   ========================== ======================================================================
   ``synthesis_sweep.rst``    cell counts for NUM_ENGINES 1 to 5 and the outline derived from them
   ``die_outline.rst``        the polygon die against the box with the notch closed (runs 3, 4)
   ``channel_guides.rst``     the global route's overflow in the SRAM channels (runs 2, 3)
   ``trial_placement.rst``    placed timing, the worst paths and the logic regions (runs 2, 5)
   ``placement_regions.rst``  fences for engines 2 and 3, the lanes and the point output (runs 6, 7)
   ``bench.rst``              the first top-level bench runs, their failures and fixes
   ``first_route.rst``        the first route of the fenced placement and its failing groups (run 8)
   ``fourstate.rst``          the four-state reset run of the RTL and its bad input
   ``scan_shift.rst``         the chains of the routed netlist traced and shifted, and the bad input
   ``own_checks.rst``         clock insertion and skew, Gray buses and utilization on the layouts
   ``clock_trees.rst``        the tree builder's cells and the planned trunk (runs 10, 11), and
                              the core tree's levels and cells (runs 41 to 45)
   ``first_signoff.rst``      the first whole sign-off run, on run 11, and the fixes that followed
   ``final_layout.rst``       the layout at the freeze outline and its sign-off (runs 12 to 22)
   ``closure.rst``            placement as planned, clock trees, mode shift, setup, the ECO stage,
                              the clock leaves in the fences, slew and Gray spread (runs 23 to 40)
   ``eco_release_1_2.rst``    release 1.2's functional ECO on release 1.1's layout (runs 47 to 49)
   ``eco_release_1_3.rst``    release 1.3's spare-cell ECO on release 1.2's layout (runs 50 to 55)
   ``release_1_4.rst``        release 1.4's layout, its open item and its sign-off (runs 56 to 60)
   ``release_1_5.rst``        release 1.5's area and clock trials, its layout and sign-off (runs 61
                              to 85)
   ========================== ======================================================================

The picture ``layout.png`` shows release 1.5's routed layout (run 90)
with each unit's registers in its own colour and the spare islands in
white, drawn by ``make picture``. ``place.png`` is run 7's
placement, drawn the same way.

``signoff.csv`` holds the main figures that sign-off recorded, under the
configuration's name: ``waxwing`` from run 80's whole run (release 1.5),
``waxwing_eco1`` from run 49's (release 1.2, at commit efb4439) and
``waxwing_eco2`` from run 55's (release 1.3, at commit b4da19d). It is
written by the ``signoff`` command, and a later whole run of each
configuration compares its own figures with its rows.
