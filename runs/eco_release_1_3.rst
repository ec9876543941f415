..
   -------------------------------------------------------------------------
   eco_release_1_3.rst : spare-cell ECO of release 1.3 (runs 50 to 55)
   -------------------------------------------------------------------------

==========================================
Spare-Cell ECO of Release 1.3 (Runs 50-55)
==========================================

1. Change
=========

Release 1.3 is release 1.2 with 155 islands of spare cells placed into its
routed layout, so that a later fix can be made in the metal layers alone.
No start cell moves, no design net changes its pins, and release 1.2's
RTL, patches, scripts and sign-off configuration are unchanged, so
``make`` still rebuilds runs 46 and 49's layouts. The mix, drive, count and
spread are derived in the specification, section 9.5.

2. Method
=========

``make eco2`` runs ``flow/spare_plan.py`` on release 1.2's final DEF. It
counts the design's placed standard cells, shares 1% of them as islands of
12 cells among the fences and the channels, sets each unit's centres by
k-means on its cells' places, adds islands where a cell lies further than
240 um from every centre, and packs each island's cells into the free runs
of fill nearest its centre. A run is cut where a clock wire or via lies
over it on li1 or met1, and keeps one site free beside a tie cell.

``flow/eco_spares.tcl`` reads release 1.2's final layout with its three
extracted corners, removes the fill, creates the islands at their planned
sites with every input on the island's tie net, adds the cells of an island
inside a fence to that fence's group, and legalizes with every start cell
locked. The tie nets are routed incrementally with every clock net held:
each is made a special net for the route, with its wires copied as special
wires, and becomes a plain net again afterwards with its own wires
untouched. A second route with every net plain then checks the result.
Fill, the stream, the extraction at three corners and the figures follow
as in the functional ECO. ``flow/eco_wire_changes.py`` compares the NETS
sections of the start and final DEF and fails the stage if a clock net's
wires changed.

3. Runs
=======

Run 50 routed the tie nets with every net plain. The router moved the
wires of 612 design nets to make room, 21 of them clock leaf nets of
``core_clk`` (``clknet_leaf_0__000771_`` and others), and legalization
moved 9 spares that the plan had put beside a tie cell of the SRAM
wrappers, whose padding wants a free site::

    spare spare_001_flop_1 moved from 131100 29920 to 137080 29920
    wire changes: 612 design nets, 21 of them clock nets, 0 nets gone, 155 new nets

The plan now keeps a free site beside every tie cell, and the clock nets
are held in the route as special nets. Run 51 stopped in the router's pin
access: 21 spare input pins lay under a clock wire on met1, which the held
nets made fixed metal (``No access point for spare_030_oai21/A2``). The plan
now cuts its runs of fill where a clock wire or via lies over them on li1
or met1. Run 52 copied each clock via as its bounding box on both metal
layers, which is larger than the via's own metal. The router read 14,315
spacing violations against those boxes and moved the wires of 11,784
design nets to clear them. Run 53 copies each via as the via itself. Its
held route reads every clock via twice, as the special copy and as the
net's own, and counted 83,382 cut shorts that are not in the layout, so a
second route with every net plain now checks the result. That route found
nothing to repair, but rewrote the root net ``lane_clk2`` of a non-default
rule with a taper, since a tie wire had come nearer to it than the rule's
spacing. Run 54 widens each held wire of a non-default rule by the rule's
extra spacing. The tie nets then routed with no violation in either route,
and no clock net changed::

    clock nets held for the route: 1471
    router violations after the ECO: 0
    wire changes: 640 design nets, 0 of them clock nets, 0 nets gone, 155 new nets

The runs' figures are listed below.

.. table:: Runs of the spare-cell ECO

   ===== ================================== ============= ============ ================
   Run   Route                              Design nets   Clock nets   Router
                                            rerouted      changed      violations
   ===== ================================== ============= ============ ================
   50    every net plain                    612           21           0
   51    clock nets held, via boxes         --            --           stopped
   52    off clock wires, via boxes         11,784        0            35,791 (held)
   53    exact vias, second plain route     598           1            0
   54    rule spacing kept                  640           0            0
   ===== ================================== ============= ============ ================

Mix and drive changed between runs 51 and 52: the AOI21 and OAI21 of
drive 2 reach only about 100 um at ss (specification, section 9.5), so
the islands carry an AO21, an OA21 and a NOR2 of drive 4 from run 52 on.

4. Goals
========

The goals of ``signoff/waxwing_eco2.toml`` were set from the island plan
before run 50: 1,860 cells added, none removed, moved or resized, and at
most 1,550 nets rerouted, ten neighbours for each island's tie net. The
frozen check does not count fill, so the fill removed for the islands needs
no entry of its own.

5. Timing Moved by the Neighbours
=================================

The worst setup path at ss lost 2.6 ps (0.0524 to 0.0498 ns in the ECO
stage's timing of the two layouts, from ``operand_fine[3]`` to
``u_correlator.product_low[14][19]`` of fit engine 1). Of the 23 nets on
that path only ``_045480_``, driven by an inv_4, is among the 640 nets that
the router moved. Its load rose from 39.1 to 39.5 fF, which cost 1.1 ps at
its driver and 2.0 ps at the next stage through the slower slew, and the
launch clock arrives 1.0 ps later through coupling to the new wires. The
capture clock arrives later by about as much, so the slack moved by 2.6 ps
where the data arrival moved by 4.7 ps. Hold moved by 1 ps.

The output ``enc_ready`` moved most. Its path from
``u_angle_merge.enc_ready`` runs along the south edge, where the channel
islands stand, and two of its nets, ``net76852`` and ``net12669``, are among
the moved neighbours. Their loads rose by 2.0 and 0.4 fF, which cost 7.4
and 8.1 ps over the stages that they drive, and the launch clock arrives
3.1 ps later, so the port's arrival at ss is 17.7 ps later (slack 0.370 to
0.352 ns against its output delay in the ECO stage's timing, 2.372 to
2.363 ns at tt). The func timing model at ss therefore gives
``enc_ready`` a clock-to-output up to 17.6 ps longer, at ff 5.7 ps and at
tt 9.3 ps. No other port arc moved by as much, and every other figure of
sign-off and of the own checks moved by 2 ps or less.

6. Sign-off (Run 55)
====================

Run 55 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit b4da19d, started with 80 GB of disk free. It built release 1.1's
layout through its ECO stage in 18 min, the functional ECO in 5 min, the
spare-cell ECO in 5 min and the hand-off views in 6 min, with no stop, and
the spare-cell ECO's DEF and netlist equal run 54's byte for byte, so the
committed views were rebuilt equal (rebuilt, 10 of 10). The sign-off run
was then stopped by the build machine's out-of-memory killer 33 min in,
after 25 checks had passed, while DRC, LVS, the rtl check and the router
check ran side by side::

    Out of memory: Killed process 12286 (python3) ... anon-rss:24464092kB
    Killed

``make signoff`` went on to the own checks, which all passed and refused
their bad inputs, and exited with 2 after 1 h 32 min. The build folder held
30 GB. ``make signoff SIGNOFF_FLAGS="--record -j 8"`` was then run in the
same clone on the same build, which it did not rebuild, with the sign-off
run on 8 cores in place of all 15. Its sign-off run ended with::

    PASS  drc          3 of 3 items passed, 4252 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS waxwing_eco2: 31 passed; not applicable: levels, faults, record

Every own check then passed on release 1.3's layout and refused its bad
input, among them ``make spare-check`` (figures as in section 8 of the own
checks' record), the scan shift through all 8 chains over 11,989 cycles
with the 310 spare flops outside the chains by their prefix, the four-state
run, the proof of the final netlist against release 1.2's patched RTL, the
view checks, the lane timing bench and the deskew flag's unit bench, and
``make signoff`` exited with 0 after 1 h 32 min. The build folder held 30
GB. ``signoff run --release -j 8`` on the same build then gave SIGNOFF PASS with 32 checks passed (record 16 of 16; levels and faults not applicable).

The goals read 1,860 cells added, none removed, moved or resized, and 793
nets rerouted. Sign-off's figures against release 1.2's are given in the
integration notes, section 11.3.
