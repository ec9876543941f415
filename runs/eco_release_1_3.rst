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
