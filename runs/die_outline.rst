===========================
Polygon Die or Closed Notch
===========================

1. Finding
==========

The L was first drawn as a polygon die, with the core as the same polygon
20 sites and 4 rows inside it. Every step accepted it up to detailed
routing: the floorplan made rows only inside the L, the grid ended on its
edges, placement and the clock tree kept out of the notch, and the global
route passed. The router then marked one short for each lane pin, the 72
pins on the notch's two inner edges, and nothing else:

.. code-block:: text

   Violations left: 36 Short on met2, 36 Short on met3.
   violation type: Short
           srcs: net:lane_rst_n0 obstruction:
           bbox = (1991.7990, 1347.2700) - (1991.8010, 1347.5700) on Layer met3

Each marker is the line where a pin touches the outside of the die, which
the router treats as an obstruction. The pins on the outer edges are not
marked. The lanes must enter on the notch's edges, so the polygon die fails
the sign-off's router check for as long as they do.

2. Fix
======

The die and the core are the bounding box, and ``flow/notch.tcl`` closes the
notch in the floorplan step:

- the rows that cross the notch end at its west edge, the core's margin
  short of it, so no cell and no tap can stand there;
- a hard placement blockage covers it;
- an obstruction covers it on each of met1 to met5, with the layer's
  wide-metal spacing (0.28 um on met1 and met2, 0.4 um on met3 and met4,
  1.6 um on met5) left free along the notch's edges, so that the lane pins
  end on the L's edge without touching it and no wire fits into the gap;
- the grid generator stops its straps at the obstructions.

The gap is the wide-metal spacing, not the least spacing, because the router
counts an obstruction as wide metal.

3. Result
=========

Both layouts below come from the same netlist, outline, pins, macros and
channel guides.

.. table:: Polygon die against closed notch

   ========================= ================== ===================
   Figure                    Polygon die        Box, notch closed
   ========================= ================== ===================
   global route              passed             passed
   router violations         72 (lane pins)     0
   cells in the notch        0                  0
   grid shapes in the notch  0                  0
   ========================= ================== ===================

The hand-off views describe the L by an OVERLAP shape in the block's LEF;
that is not written yet.
