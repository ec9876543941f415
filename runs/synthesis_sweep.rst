==========================
Engine-Count Sweep
==========================

1. Counts
=========

The RTL was synthesized flat at the slow corner for each engine count that
the specification accepts (``make sweep SWEEP="1 2 3 4 5"``), with the
functional SDC and the rules of ``tools/synth.tcl``. The counts are listed
below. Standard cells exclude the macros, and every flip-flop is a plain one
that the flow later swaps for its scan twin.

.. table:: Cells by engine count

   ============ ================ ============ ======== ============ ============= ===============
   NUM_ENGINES  Standard cells   Flip-flops   Macros   Cell area    Macro area    Placed area
                                                       (mm2)        (mm2)         (mm2)
   ============ ================ ============ ======== ============ ============= ===============
   1            65,150           15,216       9        0.678        2.186         2.864
   2            89,066           20,602       10       0.919        2.470         3.389
   3            112,150          25,991       11       1.153        2.755         3.908
   4            137,918          31,377       12       1.389        3.039         4.428
   5            162,856          36,766       13       1.636        3.324         4.960
   ============ ================ ============ ======== ============ ============= ===============

Each engine adds about 24,400 cells, against 14,000 planned, and the rest of
the design takes about 40,700, against about 32,000. The count nearest
88,000 is that of two engines (89,066). Two engines finish an echo every
16 cycles, short of the one point per 10 cycles that the sustained-rate goal
asks, and they leave record banks 2 and 3 out of the floorplan. Four engines
(the RTL's default) give 137,918 cells, 57% over the planned size but within
the 176,000 of the limits and the machine's 150,000 at 130 nm.

2. Outline
==========

``flow/outline.py`` derives the L from the synthesized placed area at 56%
(``make outline``). The flow runs at the RTL's default of four engines, which
gives the outline below. Two engines would give an L of 6.04 mm2 (box
3,477.6 x 2,317.4 um), in which the south edge's port group still fits between
the line buffers at a pitch of 2.76 um.

.. table:: Outline at four engines

   ========================== ====================
   Item                       Value
   ========================== ====================
   placed area (synthesis)    4.438 mm2
   L area at 56%              7.932 mm2
   bounding box               3,983.6 x 2,654.7 um
   notch (northeast quarter)  1,991.8 x 1,327.4 um
   ========================== ====================

3. Enable flip-flops
====================

The first sweep barred the kit's enable flip-flops, so every register with a
load enable took a multiplexer of its own. ``tools/synth.tcl`` now maps them
(``edfxtp``, whose scan twin ``sedfxtp`` the swap after the floorplan takes).
The sweep was made again at the RTL of commit 6875c57 with
``make sweep SWEEP="1 2 3 4 5"``. The counts are listed below.

.. table:: Cells by engine count, enable flip-flops mapped

   ============ ================ ============ ======== ============ ============= ===============
   NUM_ENGINES  Standard cells   Flip-flops   Macros   Cell area    Macro area    Placed area
                                                       (mm2)        (mm2)         (mm2)
   ============ ================ ============ ======== ============ ============= ===============
   1            55,536           15,280       9        0.678        2.186         2.864
   2            74,385           20,674       10       0.914        2.470         3.384
   3            94,046           26,071       11       1.155        2.755         3.910
   4            112,606          31,465       12       1.389        3.039         4.428
   5            131,388          36,862       13       1.626        3.324         4.950
   ============ ================ ============ ======== ============ ============= ===============

Each engine adds about 18,600 cells, and the rest of the design takes about
38,000. The cell area is unchanged, so the outline of section 2 stands.

4. Engine count
===============

The count nearest 88,000 is that of three engines (94,046). Three engines
finish one echo every 10.7 cycles, short of the specification's one point
per 10 cycles, and the ``sustained`` run, which offers one echo per 10
cycles, would lose echoes. They would also leave record bank 3 out, so the
block would hold 11 SRAMs instead of 12. The design therefore keeps
``NUM_ENGINES`` at 4 (112,606 cells, 28% over the planned size, within the
1.5 times that the sign-off's size check allows and the 176,000 of the
limits). This departs from the rule of the nearest count, which cannot be
met together with the point rate at the engine size that the RTL reached.
