==========================
Trial Placement
==========================

1. Setup
========

The RTL's default of four engines was placed at the outline of the
engine-count sweep (``make place``, then ``make place-timing``). Timing is
at ss, 1.60 V, 100 C, with 5% derates early and late on cells and nets, 10%
on the SRAMs, 0.3 ns of setup uncertainty, ideal clocks and wires estimated
from the placement. Every flip-flop is a scan flip-flop and the 16 clock
gates are in. The floorplan and scan check (``make check-floorplan``) passes
on this placement.

.. table:: Placed design

   =============================== ============================
   Figure                          Value
   =============================== ============================
   flip-flops, all scan            31,377
   placed cell area                1.945 mm2
   utilization over the L          62.8% (56.0% at synthesis)
   setup WNS, TNS (ss)             -0.919 ns, -67.1 ns
   hold WNS (ff)                   +0.037 ns
   failing setup endpoints         240
   slew, capacitance, fanout       no violation
   =============================== ============================

The target for this stage is a WNS of -0.5 ns or better. It is missed by
0.42 ns, on the two kinds of path below.

2. Worst paths
==============

All 240 failing endpoints lie in two units. The worst path of each kind is
given below, with its cause.

.. table:: Failing paths

   ========== ============================================ ==================================================================== ======== =========
   Module     Startpoint                                   Endpoint                                                             Slack    Endpoints
   ========== ============================================ ==================================================================== ======== =========
   reg_bank   port ``reg_req``                             ``u_reg_bank.reg_rdata[9]``                                          -0.919   116
   fit_engine ``u_fit_engine[2].u_engine.fit_state[0]``    ``u_fit_engine[2].u_engine.u_correlator.product_low[6][19]``         -0.690   124
   ========== ============================================ ==================================================================== ======== =========

The register bank decodes the raw port inputs in the cycle in which they
arrive. After the port's budget of 5.5 ns, the request, the page and index
compares and the read multiplexer take 4.4 ns, of which about 1 ns is wire
from the south edge's port group, and the write enables of the configuration
registers (``tolerance``, ``baseline``) fail the same way. The remedy is in
the RTL: a register on ``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata`` before any decode.

In engine 2 the state register ``fit_state`` selects the operands of all 16
multipliers: its net takes 2.8 ns through a buffer tree before the first
multiplier stage's 5 ns. Engines 0, 1 and 3 meet with 0.09, 0.24 and 0.17 ns
to spare on the same paths, so engine 2 fails by its longer spread in the
placement. The remedy is in the RTL: a registered operand select, copied for
each group of multipliers.

3. Resets
=========

After the clock tree the reset ports, which then carried a port delay, lost
the tree's mean latency (4.6 ns) against their 8 ns bound, and the bypass
multiplexers of the reset synchronizers, shut by ``scan_mode``, ended the
reset paths on their own inputs: the global route's repair reported
-3.135 ns there (run 3). The reset ports now carry no port delay and their
bound ends at the synchronizer stages, and the same path has 7.0 ns to
spare.

4. Logic regions
================

In run 5, record banks 0 and 1 had the detector and lane receive below
them, engines 0 and 1 filled the west leg toward the bend, engine 3 lay in
the south leg under its bank, and the motion compensator and angle merge
sat beside the encoder histories. Two regions differed from the plan:

- lane receive lay 600 to 900 um north of the notch's inner corner, beside
  record bank 1 and the detector, rather than within 400 um of the corner;
- engine 2 lay at the south edge between line buffers 1 and 2, about
  700 um from its bank, rather than under it.

No placement guidance was added for either in run 5. Once enable
flip-flops were mapped, engines 2 and 3 spread further and missed by
3.4 ns, and since run 7 engines 2 and 3, the lane units and the point
output are fenced, as the Placement Regions record describes. The picture
``place.png`` now shows run 7.

5. Not checked
==============

The clock tree, hold after the tree, the port budgets against the mean
arrival, and the shift mode's timing are not judged at this stage. The
figures rest on the SRAMs' typical-only views where an SRAM pin is on a path.
