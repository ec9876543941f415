..
   -------------------------------------------------------------------------
   eco_release_1_2.rst : functional ECO of release 1.2 (runs 47 to 49)
   -------------------------------------------------------------------------

=========================================
Functional ECO of Release 1.2 (Runs 47-49)
=========================================

1. Change
=========

Release 1.2 makes the ``STATUS`` underflow bits write-one-to-clear
(interface, section 4). The flags stay in ``lane_deskew``. The register
bank decodes a ``STATUS`` write and passes bits 15:12 of its data as a
4-bit clear, and the flag's next state becomes::

    underflow <= (underflow & ~underflow_clear) | ({4{aligned}} & lane_empty);

so a set of the write's decode cycle wins over the clear. No register is
added or removed, and release 1.1's RTL, model, bench and flow scripts are
unchanged. The change is carried by ``eco/rtl.patch``, ``eco/model.patch``
and ``eco/tb.patch``, which ``make eco1-sources`` applies to copies in
``build/eco1/sources``.

2. Method
=========

``make eco1`` synthesizes the patched copies with release 1.1's synthesis
script and settings. ``flow/eco_cones.py`` then takes the input cones of the
registers named in ``eco/registers.txt`` from that netlist, down to register
outputs, ports and constants, which keep their names across syntheses.
Only the inputs whose cone differs from release 1.1's synthesis are rewired,
here the ``D`` pins of the four ``u_lane_deskew.underflow`` flags. A gate
whose function and input nets equal those of a cell already in the layout
is taken from the layout, buffers passed through. Synthesis of the patched
RTL restructured logic far from the change: a structural comparison of the
two netlists that counted buffers and drive strengths marked 26,666 of
31,566 registers as changed. The changed registers are therefore named, and the equivalence proof of the final
netlist against the patched RTL shows that no other register changed.

``flow/eco_functional.tcl`` reads release 1.1's final layout with its three
extracted corners, creates the copied cells, moves each flag's ``D`` pin to
its new cone and removes every gate left without a load. Each new cell
starts at the mean of the pins that it connects to, new cells at their own
current place, so each chain of new cells spreads along its way. A new cell
inside a fence joins the fence's group. Every start cell is locked for the
detailed placement, every start cell and every net whose pins did not
change is held for the repairs, and the touched nets are routed
incrementally. Fill, the stream and the extraction at three corners follow
as in the ECO stage of release 1.1.

3. Runs
=======

Run 47 held every start net through the repairs. Seven nets from the
register bank's request registers (``request_data[12]`` to ``[15]`` and
others) then fed new cells placed on the way to the deskew, up to 400 um
away, and the repair could not buffer them::

    [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 7 driver(s) or their
    loads, such as u_reg_bank.request_data\[12\]$_DFF_PN0_/Q.
    after, extracted: slew 16, capacitance 1, fanout 0 pins over their limits

Run 48 holds only the nets whose pins did not change, so a net that gained
a new load can be buffered. The repair inserted 23 buffers on 19 nets and
sized 7 of the new cells::

    cone gates: 64, 18 taken from equal gates of the layout, 46 copied
    dead gates removed: 4
    cells: 69 added, 0 resized, 0 moved, 4 removed
    nets: 131 touched, 55 wires taken off
    router violations after the ECO: 0
    after, extracted: slew 0, capacitance 0, fanout 0 pins over their limits

The removed gates are the last gate of each flag's old cone: ``_132662_``
(o21bai_1, lane 0), ``_118860_`` (o21ai_0, lane 1), ``_107028_`` (o21ai_0,
lane 2) and ``_132663_`` (o21bai_2, lane 3). The other gates of the old
cones also serve other logic and stay.

Run 49 is the whole sign-off of release 1.2 (section 5).

4. Figures
==========

The figures of release 1.1 (run 46) and of run 48's layout are listed
below. Setup and hold are from the ECO stage's extraction, whose timing
equals sign-off's, and the clock and Gray figures from ``make clock-check``
and ``make gray-check`` on that extraction.

.. table:: Release 1.1 and the ECO layout

   ==================================== ================ ================
   Figure                               Run 46           Run 48
   ==================================== ================ ================
   setup, func, ss (ns)                 +0.053           +0.052
   hold, worst scene (ns)               +0.057           +0.058
   slew, capacitance, fanout misses     0, 0, 0          0, 0, 0
   core_clk insertion, skew, ss (ns)    4.124, 0.682     4.126, 0.683
   core_clk insertion, skew, ff (ns)    1.552, 0.246     1.552, 0.246
   lane trees, worst insertion (ns)     1.800            1.800
   utilization                          55.68%           55.68%
   cells added, removed, moved          --               69, 4, 0
   nets rerouted (sign-off's count)     --               165
   clock cells                          1,466            1,466
   ==================================== ================ ================

No clock cell was changed, moved or resized, and sign-off's frozen check
(``signoff run --only frozen,goals,slack,electrical,clocks`` on run 48)
found the clock tree's cells, places and sinks equal to release 1.1's. The
ECO script routed 131 nets again, and sign-off counted 165 rerouted nets,
since the router also moves some neighbours' wires. That run also passed
slack (+0.053 ns setup, +0.058 ns hold), electrical and clocks (clock-pin
slew 126.7 ps at tt), and the ECO's four goals. The
core tree's insertion and skew at ss rose by 2 ps and 1 ps. The router
rerouted the changed nets beside the trees' wires, and the new coupling
reads in the extraction. The core skew now has 0.017 ns of margin.

5. Sign-off
===========

Run 49 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at
commit efb4439 (1 h 42 min). It rebuilt release 1.1's layout, whose ECO
database and DEF came out byte-equal to run 46's, and the functional ECO,
whose layout equals run 48's, then made the views, the whole sign-off run
of ``signoff/waxwing_eco1.toml`` and every own check on the ECO's layout
with its bad input. The clone was made at 0151df7 and its first build
stopped at the ECO's stream on a full disk of the build machine; it was
brought to efb4439, which adds the unit bench, documents and the build of
release 1.1's final DEF that the frozen check starts from, and the broken
stream outputs were removed before ``make signoff`` ran. The sign-off run
ended with::

    PASS  frozen       7 of 7 items passed, 903 s
    PASS  drc          3 of 3 items passed, 4105 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 234 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS waxwing_eco1: 32 passed; not applicable: levels, record

The three faults damage the new clear logic of the patched copy. The bench
caught a clear that is ignored and a clear taken from a write to any
register (``test=registers``). A clear that wins over a set of the same
cycle moves the outcome by one cycle, within the window that the interface
leaves open for an underflow behind the lane synchronizers, so the bench
passes it, and the deskew's unit bench catches it::

    underflow_clear_wins: the command exited with 1 and printed 'UNDERFLOW-FLAG FAIL'

None of sign-off's 50 drawn mutants fell in the new clear logic. The own
checks gave core_clk 4.126 and 0.683 ns at ss, a widest Gray spread of
1.305 ns, utilization 55.68%, 8 chains shifted over 11,989 cycles, 4
control outputs known after reset and the final netlist proved equal to
the patched RTL, and each refused its bad input.

``signoff run --release`` on the same build then gave SIGNOFF PASS with 33 checks passed (record 16 of 16 against ``runs/signoff.csv``) and levels not applicable.

6. Not Done
===========

CI does not run the functional ECO, because release 1.1's layout run alone
takes most of the 30 minutes that CI aims at. The ECO's source checks
(lock, design, bench, mutants), its model test and the deskew unit bench
run in CI on the patched copies.
