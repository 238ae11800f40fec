Decision clock stretch, ECO on the release 1.2 database
=======================================================

At the slow corner the ``dec_clk`` pin of release 1.2 stays high for only
3.604 ns into 10 pF (36%, runs/pad_waveform.rst), under the 40% that we allow
a forwarded clock. Its high phase is ``core_clk``'s low phase, which the
``core_clk`` input pad shortens to 4.372 ns at the output pad's input, and the
output pad narrows it by another 0.77 ns because the pin turns at 86% of the
3.0 V supply. This record covers the fix, made as an ECO on the routed
release 1.2 database (review lines R4-05 and R5-01 to R5-06), and the run
that built and judged it on this machine.

Choice of fix
-------------

We weighed three ways by numbers before the change went onto the database.
The duty cycles come from ``scripts/checks/pad_waveform.py`` (the pad's
transistor netlist in ngspice into 10 pF), D − E from ``decision_window``.

===============================  ==============  ==============  ==============  ===========================
route                            slow duty       typ duty        fast duty       other effect
===============================  ==============  ==============  ==============  ===========================
release 1.2, no change           36.0%           41.0%           43.3%           swing 86% at slow
``sg13g2_IOPadOut30mA`` for      38.4%           41.2%           43.0%           swing 97% at slow; E moves
``dec_clk``                                                                      0.16 ns earlier than the
                                                                                 16 mA data pads; more
                                                                                 IOVDD current beside them
stretch gate, two delay cells    56.4%           50.1%           49.4%           slow low phase 4.36 ns,
                                                                                 under 4.0 ns with 5% OCV
stretch gate, one delay cell     47.0%           46.2%           46.6%           swing 93.5% at slow; E
                                                                                 within 0.04 ns of 1.2
===============================  ==============  ==============  ==============  ===========================

The 30 mA pad was simulated on the release 1.2 edges with its own cell in the
deck, by hand. It swings further but keeps the short input phase, so it still
misses at the slow corner. A tap before the inversion would take
``core_clk``'s long high phase (about 5.6 ns at the slow corner), but E must
then come half a period later, about 5 ns of delay cells after the tap. Those
cells spread by about 0.35 ns each between the corners, some 2.8 ns in all,
against 1.1 ns of D − E margin, so that route was not simulated. The
two-cell figures come from the review (R5-01), from the release 1.2 database
with the cells added in memory. The one-cell row is the ECO'd layout below.

The stretch gate stays in the wrapper ``decision_clock`` (the specification,
Decision clock): an ``sg13g2_or2_2`` drives the pad from the delayed inverted
clock on input A and from a copy one ``sg13g2_dlygate4sd3_1`` later on input
B. It rises with A, so E keeps its time, and falls with B, so the high phase
gains the delay cell. The constraints disable the arc from B to the output,
because timed through B the rising edge E would read a delay cell late. The
falling edge that B makes is used by no timing check, and the pad waveform
check times it with both inputs.

The ECO
-------

``eco/eco.mk`` first checks that the rebuilt release 1.2 netlist and DEF
match ``runs/release_1.2_layout.sha256``. ``eco/decision_clock.tcl`` then
works on ``build/pontedera/final.odb``:

1. It removes the filler cells, since the detailed router takes their
   Metal1 for obstacles at pins that were reached before fill.
2. It finds the ``dec_clk`` pad from the port and the delay cell that drives
   the pad's input, and places the OR and the delay cell in the nearest free
   sites that no other net's Metal2 or Via1 crosses, so that their pins can
   be reached without moving another wire.
3. It connects them, removes the wires of the one changed net and routes the
   three nets globally in incremental mode.
4. The detailed router reroutes every regular net of a database it reads, and
   in a first trial it rewrote all 213 non-default-rule clock nets (their
   tapers) even with those nets marked special. So every other signal net is
   made special and its wire is set aside, and the shapes of the 77 nets
   near the new nets' guides are copied as special wiring, which the router
   keeps clear of. After the route the copies go and every wire is put back.
5. Only router violations that name a new net or cell count (0 here). The
   router also lists about 600 Metal1 spacing violations at clock buffers of
   held clock nets, in any session that reads the release 1.2 database, which
   sign-off's DRC does not find.

``flow/scripts/finish.tcl`` of release 1.2 then fills again and streams the
GDS, and ``flow/scripts/views.tcl`` writes the hand-off views, both in
``build/eco/``.

============================  ======================  ===========================
figure                        ECO                     release 1.2 ECO rounds
============================  ======================  ===========================
cells added                   2                       (repair and hold cells)
nets rerouted                 3                       every signal net, each round
routing, OpenROAD             723 s (12 min)          45 and 43 min
finishing stage (fill, GDS)   633 s                   the same script
hand-off views                about 2 min             the same script
============================  ======================  ===========================

The run's figures, from ``make eco-layout`` with ``eco/decision_clock.tcl``
as in the commit that adds this record (8 threads, with four SDF replays
beside it), and sign-off's ``frozen`` check on its result:

::

    start cells              40300
    cells after the ECO      40302
    router violations        0 at the new nets and cells, 607 in all
    nets routed              3
    antenna violations       0

    figures: cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

A comparison of the two DEFs net by net found the routing of one existing
net changed (the driver's net, ``dec_clk_delay_net21591``) and two new nets.
The frozen check keeps ports, pins, pin order, outline, placement, the clock
tree and the logic, and all pass. The base layers change where the two
cells stand.

.. image:: img/eco_1.3.png
   :width: 600

The picture shows the new cells (highlighted) west of the east column's
edge, the OR's net to the ``dec_clk`` pad and the delay cell's short net
back to the OR.

Results
-------

The layout's own figures, from sign-off's parasitics of the ECO'd layout:

================================  ==================  ==================
figure                            release 1.2         ECO
================================  ==================  ==================
high phase at the pad's input     4.372 ns (slow)     5.060 ns (slow)
                                  4.578 ns (typ)      5.013 ns (typ)
                                  4.728 ns (fast)     5.013 ns (fast)
pin duty cycle, 10 pF             36.0 / 41.0 / 43.3  47.0 / 46.2 / 46.6
pin high time at 50%, slow        3.604 ns            4.700 ns
pin low time at 50%, fast         5.669 ns            5.345 ns
lowest peak, slow                 2.588 V (86.3%)     2.804 V (93.5%)
highest trough, slow              0.028 V             0.101 V
E, slow, early to late            13.374..14.368 ns   13.360..14.328 ns
E, fast, early to late            8.574..8.997 ns     8.571..8.981 ns
D − E, slow                       −7.782..−5.432 ns   −7.743..−5.419 ns
D − E, fast                       −6.403..−5.193 ns   −6.387..−5.190 ns
D − E margins with pad shifts     1.132 / 0.734 slow  1.119 / 1.105 slow
(setup / hold)                    0.893 / 2.514 fast  0.890 / 2.546 fast
core_clk insertion, skew (slow)   2.729, 0.374 ns     2.729, 0.374 ns
link trees skew (slow)            0.078, 0.040 ns     0.078, 0.040 ns
================================  ==================  ==================

``make pad-waveform`` on the ECO'd layout ends with ``pad_waveform: PASS``.
E agrees with a hand calculation. At the slow corner, without derates, the
OR moves the pad's input 0.048 ns later (9.527 to 9.575 ns), and its sharper
edge (0.204 ns of slew against 0.390 ns) shortens the pad's Liberty rise
delay into 10 pF from 4.394 to 4.309 ns, so E at the pin moves
0.037 ns earlier. Sign-off's timer, with the exception, moves it 0.014 ns
(early) and 0.040 ns (late) earlier.

Inside make signoff
-------------------

``make signoff`` at ``53d5dda`` ran in a build folder that held the release
1.2 flow databases, whose netlist and DEF matched the checksums, so it
started at the ECO. It ended ``make signoff: PASS`` after 7,273 s on
8 threads: ECO route 656 s and finishing stage 484 s, then ``signoff run
signoff/pontedera_eco.toml`` (SIGNOFF PASS, 30 checks, ``frozen`` with
``cells_added=2 nets_rerouted=3``) with the hand-off views and the SDF runs
beside it, the own checks, the pad waveform and its self-test, and the
ECO's self-test. The SDF runs on the ECO'd netlist, each judged by the bench:

=====================  ===========  ===========  ============================================
replay                 slow         fast         result
=====================  ===========  ===========  ============================================
workload               5,219 s      5,268 s      BENCH PASS at both corners
restart, link A        5,276 s      5,139 s      20 restarts within 479.9 ns (slow), 390.0 ns
restart, link B        5,244 s      5,351 s      20 restarts within 390.3 ns at both corners
scan shift, 25 MHz     pass         pass         every chain
=====================  ===========  ===========  ============================================

The replays started 32 minutes after the ECO did and took about 88 minutes.
From an empty folder the release 1.2 flow comes first, about 2 h 50 min
to its final database in release 1.2's run, so the whole run should take
about 4 h 55 min. The release run from an empty folder at ``b70d891`` then
took 4 h 22 min 32 s and built the same netlist, DEF and GDS byte for byte
(runs/release_1.3.rst).

What was not run
----------------

The review's two-cell figures and the 30 mA pad were simulated once each
and are not part of any check. The pad simulation has no package, board or
supply noise (runs/pad_waveform.rst). The typical corner has no D − E figure,
since sign-off does not time it.
