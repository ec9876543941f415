..
   -------------------------------------------------------------------------
   first_route.rst : first route of the fenced placement (run 8)
   -------------------------------------------------------------------------

============================
First Route (Run 8)
============================

1. Run
======

Run 7's placement was taken through the stock clock tree, global and
detailed routing with ``make route`` and timed with ``make route-timing``, at
the RTL and flow of commit e579fb5. The clock tree is the flow's own, not the
trunk and lane trees that the specification plans, scan chains are not
stitched, and the wires are estimated from the placement, not extracted. The
run is a probe of what the next stage must fix, not a sign-off figure.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 7690678 um.
   worst slack max -1.206
   tns max -26.659
   worst slack min 0.147

2. Findings
===========

Global routing left no overflow after its repair, and the router finished
with no violation in five minutes on 8 threads. Setup fails at 70 endpoints
in three groups, listed below.

.. table:: Failing groups after the tree

   ========================================= ============ ========= =====================================================
   Endpoints                                 Worst (ns)   Count     Cause
   ========================================= ============ ========= =====================================================
   recovery at ``u_fit_engine[3]`` from      -1.206       30        the core reset fans out from one synchronizer
   ``u_core_reset_sync.second_stage``                               across the die through the stock buffer tree
   ``u_point_out.pt_data``, ``u_reg_bank.``  -0.551       40        ``pt_ready``'s 4.0 ns budget now counts from the
   ``points``, ``u_motion_comp`` reads                              tree's mean latency, and ``point_sent`` feeds the
                                                                    32-bit ``POINTS`` increment in the same cycle
   ========================================= ============ ========= =====================================================

Hold is met at the fast corner (+0.147 ns). The clock trees, a reset tree
with a register stage per region, a registered ``point_sent`` with the
counter read defined around it, and extracted timing are the next stage's
work.
