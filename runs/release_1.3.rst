Release 1.3
===========

Release 1.3 of Pontedera-TTP fixes the one fault that stood open against
release 1.2: the ``dec_clk`` pin stayed high for only 36% of the cycle at the
slow corner (review line R4-05). It is commit ``b70d891``, judged by one
``make signoff`` from an empty build folder in a checkout that stayed at that
commit for the whole run (below). The fix is an ECO on the routed release 1.2
database: the release 1.2 RTL, flow scripts and constraints are unchanged,
``make`` rebuilds the release 1.2 database, and everything that release 1.3
changes lives as patches and a script in ``eco/``.

What changed and why
--------------------

- **The decision clock's high phase is stretched** (the specification,
  Decision clock; runs/decision_clock_eco.rst). ``dec_clk`` is ``core_clk``
  inverted, so its high phase is ``core_clk``'s low phase. The ``core_clk``
  input pad shortens that phase at the slow corner (4.372 ns at the output
  pad's input), and the 16 mA output pad narrows it again into 10 pF, to
  3.604 ns at the pin. The new wrapper ``decision_clock`` drives the pad
  from an ``sg13g2_or2_2``: input A takes the delayed inverted clock and
  input B a copy one ``sg13g2_dlygate4sd3_1`` later. The OR rises with A, so
  the forwarded edge E keeps its time, and falls with B, so the high phase
  gains the delay cell. The constraints disable the arc from B to the output
  in both modes, with the reason beside it (``eco/constraints.patch``). A
  30 mA pad (38.4% at slow) and a second delay cell (56.4%, which leaves the
  slow low phase under 4.0 ns with 5% on-chip variation) were weighed and
  set aside.
- **A review of the fix** found six faults, R5-01 to R5-06 in
  doc/design_review.rst, each fixed or stated; among them the move from two
  delay cells to one.
- **The ECO as a scripted stage** (``eco/decision_clock.tcl``,
  ``eco/eco.mk``). It checks the rebuilt release 1.2 netlist and DEF against
  ``runs/release_1.2_layout.sha256``, places the two cells in free sites by
  the pad without moving any cell, routes only the three nets at them while
  every other net is held, and then fills, streams the GDS and writes the
  views with the release 1.2 scripts. ``signoff/pontedera_eco.toml`` judges
  the result with the same locked limits, a ``[frozen]`` table against the
  release 1.2 database and the patched sources.
- **The pad waveform joins make signoff** with its self-test.
- **Sign-off time**: the restart replay is split by link (``eco/tb.patch``,
  ``+restart_link``), still 20 restarts per link at random phases under
  load; the SDF record starts before the parasitics exist, and the views run
  beside the sign-off run.
- **The flow's dependency fix** ``b70d891``: the ECO's route stamp now waits
  for the release 1.2 database, without which ``make signoff`` from an empty
  folder stopped at once (it had only been run on a folder that held the
  release 1.2 databases).

Sign-off
--------

``make signoff`` ran from an empty build folder (``build`` a link to a new
folder) in a worktree at ``b70d891`` that nothing changed while it ran. It
took 4 h 22 min 32 s (15,752 s) on 8 threads, on the 15-core machine with
only small checks of other work beside it, and ended ``make signoff: PASS``:

==================================  ==============  ==========================================
part                                ended           time
==================================  ==============  ==========================================
release 1.2 flow, synthesis to GDS  16:41:40        2 h 24 min 22 s (two ECO rounds, routes
                                                    36 and 36 min); netlist and DEF matched
                                                    runs/release_1.2_layout.sha256
decision clock ECO, route           16:53:23        701 s
ECO finishing stage (fill, GDS)     17:01:17        470 s
hand-off views                      17:04:09        beside the sign-off run
sign-off run, ECO configuration     18:16:25        75 min
SDF record and replays, own checks  18:39:50        about 98 min from the ECO's GDS; six
                                                    replays side by side, 4,946 to 5,080 s
                                                    of simulation each
==================================  ==============  ==========================================

The ECO'd netlist, DEF and GDS are byte for byte those of the earlier run in
runs/decision_clock_eco.rst, so its picture (runs/img/eco_1.3.png) is the
release layout's; runs/release_1.3_layout.sha256 holds the checksums of the
release's ``build/eco/final.v`` and ``build/eco/final.def``, written by
``sha256sum`` on this run's build folder.

``signoff run signoff/pontedera_eco.toml`` gave SIGNOFF PASS with 30 checks
passing (not applicable: rebuilt, levels, faults, record), ``frozen`` with
``cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=3``, and renewed runs/signoff.csv with ``--record``, whose
content did not change. Every own check passed inside it: clock trees,
decision window, TopMetal2 spacing, utilisation, the four-state run, the
scan shift, recovery and removal, both restart runs, the pin order, the pad
waveform and its self-test, the ECO's self-test, the supply currents, the
per-cycle current and the SDF runs. ``signoff run signoff/pontedera_eco.toml --release`` on the same layout,
started after the record was written, gave SIGNOFF PASS with 31 checks in
2,674 s (-j 8, beside the last replays), the record check finding all 24
recorded figures within their tolerance. At a release only the first set of
runs counts, which gives 98.3% of lines, 98.0% of branches and 27 of 30 and
16 of 20 mutants (bars 26 and 14). Its last lines:

::

    PASS  mutants      2 of 2 items passed, 2293 s
    PASS  drc          3 of 3 items passed, 2666 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pontedera: 31 passed; not applicable: rebuilt, levels, faults

=====================================  ======================  ======================  =========================
figure                                 limit                   1.2                     1.3
=====================================  ======================  ======================  =========================
dec_clk duty, slow / typ / fast        at least 40% (10 pF)    36.0 / 41.0 / 43.3%     47.0 / 46.2 / 46.6%
dec_clk lowest peak, slow              crosses VIH (2.0 V)     2.588 V (86.3%)         2.804 V (93.5%)
dec_clk high time at 50%, slow         at least 4.0 ns         3.604 ns                4.700 ns
dec_clk low time at 50%, fast          at least 4.0 ns         5.669 ns                5.345 ns
decision port D - E, slow              -8.95 to -4.3 ns        -7.782 to -5.432 ns     -7.743 to -5.419 ns
decision port D - E, fast              -8.95 to -4.3 ns        -6.403 to -5.193 ns     -6.387 to -5.190 ns
cells added, nets rerouted             (stated only)           every net, each round   2, 3
ECO on 8 threads                       (stated only)           routes 45, 43 min       route 701 s, finish 470 s
setup, func, slow                      at least 0.316 ns       0.316 ns                0.316 ns
hold, both modes, every corner         at least 0.091 ns       0.091 ns                0.091 ns
recovery and removal, worst            no negative slack       0.363 ns                0.363 ns
core_clk insertion, slow               at most 2.729 ns        2.729 ns                2.729 ns
core_clk skew, slow and fast           at most 0.374, 0.146    0.374, 0.146 ns         0.374, 0.146 ns
link trees skew, A and B (slow)        at most 0.078, 0.040    0.078, 0.040 ns         0.078, 0.040 ns
power, sustained workload              as release 1.2          54.65 mW                54.66 mW
clock power                            as release 1.2          7.75 mW                 7.75 mW
clock slew at clock pins, typ          150 ps                  111.7 ps                111.7 ps
func port skew                         1.2 ns                  0.780 ns                0.780 ns
static IR drop, VDD and VSS            3%                      0.40%, 0.36%            0.40%, 0.36%
cell area                              (stated only)           615,591 um2             615,591 um2
restart, layout's delays, slow/fast    within 1 us             479.9, 390.3 ns         479.9, 390.3 ns
whole ``make signoff``                 at most 5 h 30 min      6 h 8 min               4 h 22 min 32 s
=====================================  ======================  ======================  =========================

Release 1.2's figures are from its release run (runs/release_1.2.rst) and
runs/pad_waveform.rst; the 1.3 figures are from the run above. The power
figure reads 54.66 mW against 54.65 mW because the two cells and their nets
add switching at the pad; every other sign-off figure is release 1.2's to
the digit. The pad waveform and D - E margins at the pins:

================================  ==================  ==================
figure                            release 1.2         1.3
================================  ==================  ==================
pad input high, slow              4.372 ns            5.060 ns
pad input high, typ               4.578 ns            5.013 ns
pad input high, fast              4.728 ns            5.013 ns
D - E setup / hold margin, slow   1.132 / 0.734 ns    1.119 / 1.105 ns
D - E setup / hold margin, fast   0.893 / 2.514 ns    0.890 / 2.546 ns
================================  ==================  ==================

The SDF runs on the ECO'd netlist, each judged by the bench from the
netlist's own answers (runs/sdf_sim.rst):

=====================  ===========  ===========  ============================================
replay                 slow         fast         result
=====================  ===========  ===========  ============================================
workload               5,380 s      5,249 s      BENCH PASS at both corners
restart, link A        5,333 s      5,255 s      20 restarts within 479.9 ns (slow), 390.0 ns
restart, link B        5,347 s      5,281 s      20 restarts within 390.3 ns at both corners
scan shift, 25 MHz     pass         pass         every chain (200, 200, 2,302, 2,302 bits)
=====================  ===========  ===========  ============================================

Each replay's control (``spi_miso`` inverted near its end) failed the bench
as it should. The times are each replay's whole run, build included.

Commits after ``b70d891`` add records and the timing test below. Of the
files that ``make signoff`` reads they change ``Makefile`` and
``eco/eco.mk`` (new targets only) and ``scripts/checks/sdf_netlist.py`` (a
count that now defaults to zero for a netlist without registers); the
release builds from its own commit.

A timing test of the wrapper alone (``make check-stretch``, in ``make ci``)
landed after the release commit and is not part of this run; it passes on
the release RTL and fails on the stretch gate's input A held at 0
(runs/mutants.rst).

Open items
----------

- **Mutant 13** of sign-off's draw on the ECO'd RTL survives: the stretch
  gate's input A stuck at 0, equivalent in every zero-delay run. The timing
  test of the wrapper catches it, but sign-off's draw runs the bench only.
  The other five survivors are release 1.2's (runs/mutants.rst).
- **Router artefacts.** The ECO's detailed router lists about 600 Metal1
  spacing violations at held clock buffers, in any session that reads the
  release 1.2 database, and sign-off's DRC finds none. The ECO counts only
  those at its new nets and cells (none).
- **The pad model.** The pad waveform check models the pad diodes as
  capacitances, since their models stop ngspice, and has no package, board
  or supply noise. The typical corner has no D - E figure, since sign-off
  does not time it.
- **The release 1.2 flow's own ECO stage** still routes the whole die in each
  round (two rounds, 36 min each here), since ``make`` rebuilds that
  database exactly.
- **Carried over**: the link trees miss release 1.0's skew (0.078 and 0.040
  ns against 0.067 and 0.028 ns, review line R3-21); the SDF runs judge
  only the bench's open-loop runs and merge each cell's arcs into one rise
  and one fall delay; per-cycle current only at the typical corner.
