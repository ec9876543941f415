..
   -------------------------------------------------------------------------
   release_1_4.rst : layout of release 1.4 (runs 56 to 60)
   -------------------------------------------------------------------------

===================================
Layout of Release 1.4 (Runs 56-60)
===================================

1. Change
=========

Release 1.4 is a new layout of new RTL. Two faults of release 1.3 lost
windows below the rated load. The angle merge walked its encoder ring one
sample per cycle only while a point was searched, so the first point of a
new shot after a 400-group record, with the encoder at 8 cycles per axis,
spent 56 cycles in the search stage, against the 10 of one point. At
``NUM_ENGINES`` = 1 a bank refused a window while the ``BASELINE`` groups of
an earlier window, cut by its record's end, were still to be written. The
repairs (specification, sections 5.2 and 6.1) add a 16-bit sample count per
axis to every window, about 900 registers, and change the bank queue's
room rule. The RTL also carries release 1.2's underflow clear, which was a
patch in ``eco/`` before. A functional ECO of that size on release 1.3's
layout would have placed new registers far from their fences, so the block
was laid out again with the flow of release 1.1 and its ECO stage, and the
spare islands of release 1.3 were placed into the result by the same
scripts (``make spares``).

Before the marks were added, a trial build of the RTL with only the two
smaller changes showed what a new layout of this outline gives: setup
+0.051 ns, 10 pins over the slew limit after the ECO stage, core insertion
4.155 ns and skew 0.627 ns at ss, and utilization 55.93% before any spare,
against release 1.1's 55.68%.

2. Runs
=======

Run 56 stopped in global placement. The detector's fence grows west from
the lane fence and the angle merge's grows east from the encoder
histories, both below the lane fence, and with the marks both were larger::

    Error: global_place_skip_io.tcl, 4 logic_regions.tcl: the fences of u_echo_detect and u_angle_merge overlap

At a fill of 0.50 the detector's west edge lay at x = 1,385.6 um and the
angle merge's east edge at 1,401.0 um. The two fences are now packed at
0.53, which leaves 27 um between them.

Run 57 built the layout through the ECO stage. Its setup was +0.069 ns and
its hold +0.106 ns on sign-off's extraction, but four pins stayed over the
0.5 ns slew limit at ss through all three ECO rounds (up to 0.55 ns). They
lie on two read-data nets of ``u_encoder_history[3]``, whose capture
registers stand in the channel between the two rows of encoder histories,
routed 1,578 um for a 489 um span and 1,990 um for 286 um. The ECO stage
holds every net whose route is over three times its span through its
repairs (runs 22 and 31), so these nets were never buffered. Its spare
stage then stopped: the held route left two met1 spacing faults beside tie
wires, and the plain route that checks it moved the wires of two clock
nets to clear them::

    wire changes: 744 design nets, 2 of them clock nets, 0 nets gone, 168 new nets
      clock net changed: clknet_2_0_0__000769_
      clock net changed: clknet_4_0__f__000769_

A net with a slew miss on the extraction is no longer held, and the spare
stage lists changed clock nets instead of failing, since the clock figures
are measured on its result. Run 58 repaired the four pins, but the last
round's repair placed a clock buffer and two loads in the same channel, and
their net was routed 2,213 um for a 136 um span::

    antload2/A                              0.50    0.82   -0.32 (VIOLATED)
    load_slew94666/A                        0.50    0.82   -0.32 (VIOLATED)
    wire95054/X                             0.50    0.57   -0.07 (VIOLATED)

The repair cannot see such a detour in its estimate of the net, and the
router keeps it when the net is routed again. Each ECO round now puts a
buf_8 at the point of a detoured, missing net's route that lies furthest
from its pins, before its repairs, so that each half drives half the wire.
On a copy of run 58's last round this cleared the three pins and read
setup at -0.003 ns on the extraction, on the path through the new buffer
to ``u_angle_merge.u_history_v.near_time[3]``, which the later rounds'
timing repair now sees. Run 59 placed such a buffer in rounds 1 and 3, and
its ECO stage ended with setup +0.069 ns, hold +0.106 ns and no pin over a
limit on its extraction::

    after, extracted: slew 0, capacitance 0, fanout 0 pins over their limits

Run 60 is ``make signoff`` of release 1.4 in a clean clone (section 5).

3. Figures
==========

The figures of release 1.3 (run 55) and of run 59's layout are listed
below. Run 59's timing and slew are the ECO stage's on its extraction with
sign-off's rules, and the clock, Gray, utilization and spare figures are
the own checks' on the spare stage's layout.

.. table:: Release 1.3 and run 59

   ==================================== ================ ================
   Figure                               Run 55           Run 59
   ==================================== ================ ================
   setup, func, ss (ns)                 +0.050           +0.069
   hold, worst scene (ns)               +0.057           +0.107
   pins over the slew limit             0                0
   core_clk insertion, skew, ss (ns)    4.127, 0.683     4.497, 0.675
   core_clk insertion, skew, ff (ns)    1.553, 0.246     1.699, 0.270
   lane trees, worst insertion, ss (ns) 1.802            1.731
   core_clk sinks                       29,530           30,442
   utilization over the L               55.89%           56.70%
   spare islands, cells                 155, 1,860       168, 2,016
   worst spare reach (um)               236.9            238.9
   synthesized cells, registers         112,682          115,905, 32,478
   ==================================== ================ ================

The core tree's insertion at ss rose by 0.37 ns. Its latest sink is now a
register of fit engine 3 at the far end of the south leg, reached through
11 levels, and only 3 ps remain to the 4.5 ns limit.

4. Slew and Utilization
=======================

Before the buffer at the detour's far point, two other attempts on the
slew misses were made on copies of the ECO stage, and both failed.

- A fourth ECO round from run 58's extraction could not buffer the new
  net (``RSZ-9430 The slew limit, less the margin, is still not met``),
  since its estimate of the net is short.
- Moving every new cell of the repairs out of the SRAM channels to the
  channel's nearer mouth, in all three rounds, left four pins over the
  limit (up to 0.81 ns), on a new net in the same channel, and was
  dropped.

Utilization is 56.70% over the L against the 56% at which the outline was
fixed at RTL freeze. The outline is locked. The marks add about 900
registers and 0.3%, the spare islands 0.22%, and the new layout's repair
buffers the rest, against release 1.1's 55.68%. Two recoveries were tried
on run 58's ECO stage. A setup reserve of 0.2 ns in place of 0.5 ns in the
ECO stage's downsizing gained 0.2 um2, because cells on long nets,
registers and the clock and scan-enable trees are left alone. The router's
own power recovery with a setup margin of 0.1 ns took 41,000 um2 from the
repair buffers and the scan-enable tree and estimated 56.24% with the
spares, still over, and it was not carried into a layout.
``signoff/pending`` lists the figure.

5. Sign-off
===========

Run 60 was made in a clean clone of the repository. Its flow stages were
built at commit 5ce68e6 and its ECO and spare stages at commit 1e6b39e, and
``make signoff SIGNOFF_FLAGS="--record -j 8"`` then ran at commit bbb04f5,
1 h 38 min. The commits between change no input of those stages, so it
rebuilt none of them, and its spare stage's DEF equals run 59's byte for
byte. Sign-off's lines::

    PASS  slack        42 of 42 items passed, 1809 s
    PASS  electrical   19 of 19 items passed, 1803 s
    PASS  routing      6 of 6 items passed, 3368 s
    PASS  drc          3 of 3 items passed, 3841 s
    figures: ... power_mw=326.06 period_ns=10 setup_slack_ns=0.069877 hold_slack_ns=0.10612
    SIGNOFF PASS waxwing: 30 passed; not applicable: frozen, levels, faults, record

Every own check passed on the layout and refused its bad input, the
utilization check by its pending row (56.70% against 56%), and ``make
signoff`` exited with 0. The static drop was 0.73% (13.1 mV on ``VSS``),
the clock-pin slew 140 ps at tt and the worst pin slew 0.366 ns at ss.
``signoff run --release`` was not run, since an item stands open.
