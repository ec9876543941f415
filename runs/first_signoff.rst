..
   -------------------------------------------------------------------------
   first_signoff.rst : first whole sign-off run, on run 11's layout
   -------------------------------------------------------------------------

=========================
First Whole Sign-off Run
=========================

1. Run
======

``signoff run signoff/waxwing.toml`` (signoff 1.6d) ran every check on run 11:
the RTL and flow of commit 1334556 taken to a routed, streamed layout on the
trial outline (3,983.6 x 2,654.7 um), with the bench of that time. Both modes
(``func``, ``shift``) were timed at ss, tt and ff with sign-off's own
extraction. The run took 62 minutes; DRC was most of it. Its verdict was
SIGNOFF FAIL with 20 checks passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3694 s
   PASS  lvs          11 of 11 items passed, 2245 s
   PASS  routing      6 of 6 items passed, 2060 s
   FAIL  slack        44 of 48 items passed, 1305 s
         fail setup/func/ss_100C_1v60: -0.95329 ns ... 23 of 77920 endpoints miss
         fail hold/shift/ss_100C_1v60: -1.4491 ns ... 82 of 77928 endpoints miss
   SIGNOFF FAIL waxwing (not signed off): 20 passed; failed: gatesim, structure,
         crossings, power, ir, slack, clocks, electrical, constrained, record

The checks and their figures are listed below.

.. table:: Checks of run 11

   ============= ======= =====================================================================
   Check         Verdict Figures and first failing item
   ============= ======= =====================================================================
   lock, design  PASS
   bench         PASS    12 runs, 10.000 cycles per point
   coverage      PASS    lines and branches 100% with three exclusions
   mutants       PASS    26 of 30, 18 of 20 in control logic
   equiv, rtl    PASS    final netlist against the synthesized one and against the RTL
   size          PASS    111,978 synthesized cells
   structure     FAIL    53 input bits that the interface ignores were not listed as unread
   gatesim       FAIL    12 of 24: every run on the final netlist failed on ``scan_out``
   power, ir     ERROR   the workload run failed on the final netlist for the same reason
   crossings     FAIL    lane 1's read-pointer first stage fed a lockup latch
   placement,    PASS    utilization 48.9% of the core box, 0 router violations, 8,393 mm
   grid, macros,         of signal wire
   routing,
   antenna
   drc, lvs      PASS    0 markers; every pin compared
   slack         FAIL    setup -0.953 ns (func, ss), hold -1.449 ns (shift, ss)
   clocks        FAIL    clock slew 676 ps at tt; port registers in shift 1.79 ns from the mean
   electrical    FAIL    5,444 pins over the slew limit at ss, worst 5.02 ns at scan-enable pins
   constrained   FAIL    no bound on the lockup latches' paths between the core and lane clocks
   record        ERROR   no ``runs/signoff.csv`` yet
   ============= ======= =====================================================================

2. Findings and fixes
=====================

The failures had the causes below, and each fix went into the flow or the
sources before the next layout.

.. table:: Causes and fixes

   ======================= ============================================== ==============================================
   Failure                 Cause                                          Fix
   ======================= ============================================== ==============================================
   gatesim, power, ir      the bench required ``scan_out`` low in func;   the interface leaves ``scan_out`` undefined
                           the layout drives it from each chain's last    outside mode shift and the bench no longer
                           register                                       judges it; all 96 gate-level runs then passed
   structure               ``enc_data[62:32]``, ``reg_addr[1:0]``,         listed under ``[[allow]]`` with the
                           ``reg_wdata[31:20]`` and lane word bits 13:12   interface's reason
   crossings               the stitch let a first stage stand before a    ``flow/scan_stitch.tcl`` keeps first stages away
                           lockup latch, whose input is plain             from lockup latches as from chain ends
   constrained             the lockup outputs had a full false path       the crossings' 8 ns bound and no hold check
   electrical              ``scan_en`` was held by case analysis in the   the flow's timing leaves ``scan_en`` free, so
                           flow, so repair never buffered it              repair builds its tree
   slack, hold in shift    the lane trees are about 3 ns shorter than     two delay cells on the test clock's way into
   and clocks, port skew   the core's, and in shift all run from          the lane clock muxes
                           ``test_clk``
   slack, setup in func    the flow estimated wires with the platform's   ``flow/layer_rc.tcl``, fitted per layer to this
   and core tree depth     values: clock wire at 0.16 ohm/um where        run's extraction over 64,418 nets
                           run 11's averaged 0.81
   ======================= ============================================== ==============================================

The setup failures in func were 23 recovery and data paths: the recovery
of the angle merge's reset from its ``reset_stage`` through a chain of 22
repair buffers (-0.95 ns), and template taps into engine 0's multipliers.
The core tree measured 4.07 to 5.19 ns at ss with sign-off's parasitics
against a 4.5 ns limit, and its clock slew reached 676 ps at tt on one leaf.

3. Not checked
==============

Nothing was skipped. The SRAMs have typical views only, so every path
through them is an estimate. The IR drop and power figures were not
produced, because the workload run failed.
