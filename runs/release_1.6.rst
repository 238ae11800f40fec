Release 1.6
===========

Release 1.6 of Pontedera-TTP mends four faults of the RTL that lost tags, or
counted them on the wrong sites, under input that the documents allow, and
builds a new layout for it from synthesis. It is commit ``7491101``, the commit that adds this note. The
layout was built by ``make signoff`` from an empty build folder at
``cd6a205``, whose flow and RTL equal the release commit's, and ``make
signoff`` at ``3955e7f``, with the release's bench, judged it on that folder
(below).

What changed and why
--------------------

- **Reorder spread.** A head that leaves a full array counts as forced only
  when it is later than both the horizon and the waiting tag's raw time plus
  ``MIN_OFFSET_x``, and that floor joins the link's ``earliest`` bound. The
  buffer now corrects the whole 220 ns of skew spread at 50 Mtag/s
  (specification, Horizon and Merge).
- **Page swap.** Each corrector counts 4096 core cycles from the latch of
  swap_time, through a hold, and then switches its page if no tag has
  (specification, Page swap).
- **Idle bound.** While a link is not settled, the other link's heads are
  eligible only up to its idle bound, taken from the other link's reference
  time, and the frontier takes the same bound. The release wait is gone. The
  restart budget now counts the other link's tags held back by the bound,
  930 ns at 50 Mtag/s and the default ``LATENCY_BOUND`` (specification,
  Link stop and restart and Merge; integration notes, Front-end rules).
- **Tests.** The bench's ``spread``, ``swap_idle`` and ``lag`` runs fail on
  the release 1.5 RTL and pass on this one (runs/tag_loss_mends.rst). The
  restart run with probes now also bounds, at the pins, when the marker
  link's first kept marker is merged, and holds that to 1 us in its
  closed-loop runs (runs/restart.rst).
- **Models.** The reorder and merge model holds the idle bound, the
  reference time and the full array's floor, and finds a lagging link's
  first photon late when the idle bound is taken out. The reference model
  has the three mends and a case for each.
- **Estimate behind a waiting tag.** While a tag waits at the reorder
  buffer's input, because the merge holds the link back, the estimate holds
  and ``hold_count`` reloads. Before, the estimate ran on past that tag, a
  later head left first, and the tag was dropped as late (specification,
  Horizon; runs/backlog_estimate.rst).
- **Repair rounds.** The antenna step of a held round no longer runs its
  global route in the incremental mode, which stopped an earlier layout run
  of these mends (runs/layout_tagloss.rst).
- **Sizing rounds.** Up to two rounds after the repair rounds size gates
  along failing setup paths on sign-off's extraction, with the wires held,
  and route only the changed nets (specification, Sizing rounds). On the
  earlier layout of the first three mends six sizes closed a setup miss of
  0.607 ns that three repair rounds had left.


Runs
----

**From an empty folder, at** ``cd6a205``. ``make signoff`` ran in a worktree
at that commit with ``build`` a link to a new folder, on 8 threads, beside
other jobs of up to 7 more threads on the 15-core machine. It took
2 h 21 min 46 s (8,506 s) and ended ``make signoff: PASS``.

==============================  ==========  ============================================
stage                           time        result
==============================  ==========  ============================================
synthesis to placement          3 min 30 s  31,940 cells without buffers and ties
                                            (477,111 um2), 52.00% over the core less
                                            the keep-out
clock trees and repair          272 s
global route                    244 s
detailed route                  1,179 s     setup -0.784 ns on sign-off's extraction
                                            (``access_address[0]`` to ``hist_clear``)
repair round 1                  1,538 s     route 1,215 s: 1,077 nets and then 136
                                            and 9 in two antenna steps, 1,222 of
                                            42,804 nets in all, held, no violation
                                            at them
repair round 2                  1,191 s     route 893 s: one output at 301.9 fF
                                            against 300 fF; 241 nets held
round 3 check, sizing check     141 s       both passed (83 items), nothing sized
finish and GDS                  236 s
sign-off run and own checks     58 min      SIGNOFF PASS with 29 checks
==============================  ==========  ============================================

The first round's input, as its report gives it::

    func, sign-off RC         slow setup  -0.784 (TNS    -5.14) hold   0.252 (TNS     0.00)  fast setup   2.343 (TNS     0.00) hold   0.100 (TNS     0.00)
    25 endpoints within 0.1 ns of a setup miss on sign-off RC; largest global-route excess 4.113 ns
    global route: setup -0.069 ns, hold -0.083 ns; repair margins setup 0.500 ns, hold 0.050 ns

and the second round's::

    func, sign-off RC         slow setup   0.161 (TNS     0.00) hold   0.296 (TNS     0.00)  fast setup   2.303 (TNS     0.00) hold   0.101 (TNS     0.00)

The register read path that the earlier layout of these mends left 0.607 ns
short was met after the first round here (worst func setup 0.317 ns at
the slow corner, ``u_link_b_reorder.read_slot`` to ``u_merge.frontier[2]``),
so the sizing rounds had nothing to do on this layout.

**At** ``3955e7f``. ``make signoff`` ran in a worktree at ``3955e7f``, whose
flow and RTL equal ``cd6a205``'s and whose bench has the ``backlog`` run in
its second set, with ``build`` a link to the same folder. Every stage's
input stamp matched, so nothing was rebuilt, and the run judged the layout
above. It took 1 h 31 min 28 s (5,488 s) on 8 threads, beside a bench job of
4 threads, and ended ``make signoff: PASS``. Sign-off gave SIGNOFF PASS with
29 checks (not applicable: frozen, rebuilt, levels, faults, record). Its
``bench`` check passed the 12 runs of the first set, and each of the second
set's 10 runs, ``backlog`` included, ends ``BENCH PASS`` in the coverage
check's logs. It renewed runs/signoff.csv, runs/supply_currents.rst,
runs/recovery_removal.rst and runs/peak_current.rst. Every own check passed
inside it: clock trees, decision window, TopMetal2 spacing, utilisation,
the four-state run, the scan shift, recovery and removal, both restart runs
on the netlist, the pin order, the pad waveform and its self-test, the
wrapper's timing test, the repair rounds' and spare cells' checks with their
bad inputs, the supply and per-cycle currents, and the SDF runs: six replays
of 4,586 to 4,859 s each, judged by the bench from the netlist's own
answers, and the scan shift through every chain at both corners. Its last
sign-off lines::

    PASS  mutants      2 of 2 items passed, 3750 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pontedera: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

**Release run, at** ``7491101``. ``signoff run signoff/pontedera.toml
--release -j 8`` in a worktree at the release commit next to the lock, on the
same folder, gave SIGNOFF PASS with 30 checks in 2,927 s, beside a second
release run of 6 threads. At a release only the first set of runs counts,
which gives 98.3% of lines, 98.1% of branches, and 26 of 30 and 17 of 20
mutants (bars 85% and 70%). Its last lines::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pontedera: 30 passed; not applicable: frozen, rebuilt, levels, faults

runs/img/clock_tree_1.6.png is ``make clock-picture`` on the routed layout:
trunk in red, taps in lime, free subtrees in cyan, gated subtrees in
magenta, balancing buffers in orange and the link and SPI trees in blue.

.. image:: img/clock_tree_1.6.png
   :width: 480

Figures beside release 1.4
--------------------------

=====================================  ======================  ==========================  ==========================
figure                                 limit                   1.4                         1.6
=====================================  ======================  ==========================  ==========================
setup, func, slow                      no negative slack       0.666 ns                    0.317 ns
setup, shift, setup checks only        no negative slack       4.126 ns (fast)             4.045 ns (fast)
shift, sign-off figure (recovery)      no negative slack       1.518 ns (slow)             1.056 ns (slow)
hold, both modes, every corner         no negative slack       0.093 ns (fast)             0.101 ns (fast)
recovery and removal, worst            no negative slack       0.151 ns (removal, func,    0.160 ns (removal, func,
                                                               fast)                       fast)
core_clk insertion, slow               at most 3.5 ns          2.697 ns                    2.893 ns
core_clk skew, slow and fast           at most 0.6 ns          0.329, 0.149 ns             0.388, 0.210 ns
link trees skew, A and B (slow)        at most 0.5 ns          0.086, 0.074 ns             0.059, 0.062 ns
clock slew at clock pins, typ          150 ps                  107.7 ps                    103.5 ps
port skew, func and shift              1.2 ns                  0.780, 0.568 ns             0.849, 0.690 ns
static IR drop, VDD and VSS            3%                      0.39%, 0.35%                0.38%, 0.36%
power, sustained workload              (stated only)           55.22 mW                    56.83 mW
clock power                            (stated only)           8.15 mW                     8.38 mW
decision port D - E, slow              -8.95 to -4.3 ns        -7.852 to -5.636 ns         -7.953 to -5.481 ns
decision port D - E, fast              -8.95 to -4.3 ns        -6.426 to -5.273 ns         -6.462 to -5.198 ns
dec_clk duty, slow / typ / fast        at least 40% (10 pF)    47.4 / 46.4 / 46.7%         47.4 / 46.4 / 46.7%
dec_clk lowest peak, slow              crosses VIH (2.0 V)     2.809 V (93.6%)             2.809 V (93.6%)
restart, RTL                           within 1 us             715.7; all 390.3 ns         715.7; all 390.3; marker
                                                                                           link merged by 931.2 ns
restart, final netlist                 within 1 us             439.1; all 390.3 ns         439.1; all 390.3 ns
restart, layout's delays, slow/fast    within 1 us             479.9 (A), 390.3 ns (B)     479.9 (A), 390.3 ns (B);
                                                                                           A merged by 963.8 ns
                                                                                           (slow), not judged
cell area                              (stated only)           631,812 um2                 663,611 um2
logic cells                            about 31,000            29,766                      31,938
balancing buffers                      (stated only)           70                          100
spare cells                            (stated only)           59 groups, 2.14%            59 groups, 1.99%
scan chains                            (stated only)           1,194 to 1,195              1,233 each
shift cycles a pattern                 (stated only)           1,195                       1,233
floorplan utilisation                  52% at the floorplan    52.00%                      52.00%
repair rounds, nets rerouted           (stated only)           40,312 (fallback), 303      1,222, 241, all held
repair rounds, route time              (stated only)           2,312 s and 981 s           1,215 s and 893 s
whole ``make signoff``                 4 h on 8 threads        3 h 5 min 4 s from empty    2 h 21 min 46 s from empty
line and branch coverage, both sets    90%                     98.9% / 98.5%               99.0% / 98.5%
mutants, both sets                     26 of 30, 14 of 20      27 of 30, 17 of 20          26 of 30, 18 of 20
=====================================  ======================  ==========================  ==========================

The 1.4 figures are from runs/release_1.4.rst. The 1.6 figures are
sign-off's report and the own checks of the run at ``3955e7f``, the
balancing buffers are the tree step's report, and the stage figures are the
flow's reports of the run from an empty folder. The restart rows give the
release criteria's run first and the probe run's worst restart (``all``),
which is taken at the merge input; the marker link's first merge, bounded at
the pins, is printed by the probe runs and judged only in a closed-loop run
on RTL (runs/restart.rst).

The mended RTL has 2,172 more logic cells than release 1.4's, and the cell
area rises by 5.0%. The power rises by 1.61 mW and the clock power by
0.23 mW with them. The core_clk insertion and skew grow with the larger
core, within their limits, and the link trees' skew is now better than
release 1.4's.

Open items
----------

- The restart run bounds a restarted link's first merge at the pins only on
  the marker link, since the other link's markers open no shot, and judges
  that bound only in closed-loop runs on RTL. For the other link, and in the
  netlist runs, the judged figure is the estimate at the merge input, which
  leaves the wait at the merge out (runs/restart.rst).
- Release 1.4's power (55.22 mW), clock power (8.15 mW), setup margin
  (0.666 ns), core_clk insertion and skew and port skew are not held. Each
  is within its limit, and no run has split the rise by cause beyond the
  added logic.
- The repair rounds' detailed router lists 565 to 630 spacing violations at
  held clock buffers and non-default-rule nets in each session, and
  sign-off's DRC finds none.
- The layout was built from an empty folder at ``cd6a205``, and the release
  commit changes only the bench, the models, documents and records, so its
  ``make signoff`` rebuilt nothing. No run has built the layout from an
  empty folder at the release commit itself.
- Carried over: the SDF runs judge only the bench's open-loop runs and merge
  each cell's arcs into one rise and one fall delay; the pad model has no
  package, board or supply noise; per-cycle current only at the typical
  corner.
