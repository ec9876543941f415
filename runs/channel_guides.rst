==========================
Channels Between SRAMs
==========================

1. Finding
==========

The first placement at the derived outline (run 2) was taken through the
clock tree to global routing, which failed:

.. code-block:: text

   [INFO GRT-9038] Overflow: 17785 tracks on 9210 gcell edges, 2892 edges short of tracks.
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 4,604 congested gcells, 2,800 lay in the encoder-history block and
beside line buffers 0 and 1 (x below 1,000 um, y 250 to 1,250 um). The
global placer had filled the 60 um channels between those SRAMs, in the
middle of the block and between its rows, with logic that had no business
there (much of it the motion compensator's line flags), and the nets of the
cells around them then had to cross the channels on met1 to met4, over SRAMs
that leave met4 nearly closed.

The macro placer's own soft blockages, which close such channels entirely,
had been removed, because the encoder histories' capture registers belong in
the channel between their rows.

2. Fix
======

``flow/channel_guides.tcl`` holds every channel between two facing SRAMs (11
at four engines) to a density of 20% while the global placer runs, and
``flow/channel_guides_off.tcl`` removes the blockages again before detailed
placement, which refuses fixed taps under a partial blockage. The capture
registers still fit, and other logic stays out.

3. Result
=========

The figures before and after are listed below.

.. table:: Global route with and without channel guides

   =============================== =================== ===================
   Figure                          Run 2, no guides    Run 3, guides
   =============================== =================== ===================
   first routes' overflow          --                  43,592 tracks
   final overflow                  17,785 tracks       779 tracks
   edges short of tracks           2,892               0
   global route                    failed              passed
   router violations               not run             0
   tightest area                   channel at x 590 um (2484, 1283) um, 133%
   =============================== =================== ===================

The 779 tracks of run 3 exceed only the capacity that the layer adjustments
(0.45, 0.35, 0.10 and 0.10 on met1 to met4) leave, and every edge still had
free tracks. The tightest area is the 40 um strip between record bank 2 and
the notch's south edge, where lanes 2 and 3 enter.

Routing is outside this stage of the work; the run shows that the placed
design at this outline can be routed on met1 to met4.
