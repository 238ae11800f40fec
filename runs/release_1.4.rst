Release 1.4
===========

Release 1.4 of Pontedera-TTP keeps release 1.3's function and builds it from
its own sources, with three additions to the layout: spare cells for later
metal-only fixes, four balanced scan chains, and post-route repair rounds
that route only the nets they change. It is commit ``51799d6``. The layout
was built by ``make signoff`` from an empty build folder at ``9c2dd4d``, and
``make signoff`` at ``51799d6`` judged it on that folder (below).

What changed and why
--------------------

- **Sources.** The decision clock wrapper, its constraints and the restart
  run split by link are in ``rtl/``, ``constraints/`` and ``tb/``, and
  ``rtl/`` equals the locked RTL. ``make`` builds release 1.3's function
  with the flow from the RTL, and ``signoff/pontedera.toml`` judges it. The
  tree step puts the window-centring delay cells ahead of both stretch
  inputs and the stretch cells at the ``dec_clk`` pad.
- **Spare cells** (the specification, Spare cells): 59 groups, 53 on a
  220 um grid over the core, 1 in link A's region, 4 in link B's and 1 in
  the SPI region. Every input is tied low by a tie cell of seven loads, and
  every output is open. ``make check-spares`` checks them, in CI and in
  ``make signoff``.
- **Scan**: four chains of 1,194, 1,194, 1,194 and 1,195 flops, stitched in
  the order of placement in four slices of the core, with three lockup
  latches. No chain or segment ends on a synchroniser's first stage.
- **Repair rounds** (the specification, Post-route repair rounds): a round
  routes only the nets whose pins it changed, with every other net held,
  tests the result for overlaps with held wires, routes the nets at any
  violation a second time, and falls back to a route of the whole die when
  that does not close, saying why in its report.
- **Own checks and spare flops** (``51799d6``). The first run from an empty
  folder failed three own checks that predate the spare cells. The clock
  tree and recovery checks counted the 59 spare flops, whose clock and reset
  pins their group's tie holds low, as registers without a clock or a reset
  domain. They now leave out exactly those pins and count them, and a new
  bad input of each (a link register moved onto a spare tie) still fails.
  The pad waveform stopped at the slow corner with "timestep too small" at
  an input edge, and now runs at a 20 ps step (at the typical and fast
  corners the 50% crossings moved by under 1 ps between 5 and 20 ps).

Runs
----

**From an empty folder, at** ``9c2dd4d``. ``make signoff`` ran in a worktree
at that commit with ``build`` a link to a new folder, on 8 threads, beside
other jobs of up to 7 more threads on the 15-core machine. It took
3 h 5 min 4 s (11,104 s) and ended ``make signoff: FAIL``: the sign-off run
gave SIGNOFF PASS (28 checks, ``lock`` not applicable because that worktree
had no lock beside it), and every own check passed but the three above.

==============================  ==========  ============================================
stage                           time        result
==============================  ==========  ============================================
synthesis to placement          2 min 38 s  floorplan 52.00% over the core less the
                                            keep-out; placed 57.23%, 56.73% without
                                            the spares
clock trees and repair          191 s
global route                    152 s
detailed route                  1,106 s
repair round 1                  2,584 s     route 2,312 s: the held route of 829 nets
                                            and its first antenna step closed, but the
                                            second antenna step's held route left 16
                                            violations after its second try, so the
                                            whole die was routed again (40,312 nets)
repair round 2                  1,237 s     route 981 s: 256 nets, then 31 and 16 in
                                            two antenna steps, 303 of 40,382 nets in
                                            all, held, with no violation at them
round 3 check, finish, GDS      332 s       no round needed
sign-off run and own checks     1 h 29 min  SDF replays 4,658 to 4,938 s each
==============================  ==========  ============================================

The round's report gives the fallback's reason as::

    route: the held route did not close (eco: 16 router violations other than
    non-default-rule spacing left after the second try); the whole die is
    routed again

The violations were between the antenna step's net ``net16812`` and the
non-default-rule tree of ``u_core.u_registers.threshold_clk``.

**At the release commit** ``51799d6``. ``make signoff`` ran in a worktree at
``51799d6`` next to the lock, with ``build`` a link to the same folder.
Every stage's input stamp matched, so nothing was rebuilt, and the run judged
the layout above. It took
1 h 12 min 20 s (4,340 s) on 8 threads, beside the release run below and
other work, and ended ``make signoff: PASS``. Every own check passed inside
it: clock trees, decision window, TopMetal2 spacing, utilisation, the
four-state run, the scan shift, recovery and removal, both restart runs,
the pin order, the pad waveform and its self-test, the wrapper's timing
test, the repair rounds' and spare cells' checks with their bad inputs,
the supply and per-cycle currents, and the SDF runs: six replays of 3,530
to 3,693 s each, judged by the bench from the netlist's own answers, and
the scan shift through every chain at both corners.

Sign-off gave SIGNOFF PASS with 29 checks (not applicable: frozen, rebuilt,
levels, faults, record) and renewed runs/signoff.csv with ``--record``.
``signoff run signoff/pontedera.toml --release`` on the same layout, started
after the record was written, gave SIGNOFF PASS with 30 checks in 1,726 s
(-j 6, beside the SDF replays), the record check finding all 24 recorded
figures within their tolerance. At a release only the first set of runs
counts, which gives 98.3% of lines, 98.0% of branches, and 27 of 30 and 16
of 20 mutants (bars 85% and 70%). Its last lines::

    PASS  mutants      2 of 2 items passed, 1722 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pontedera: 30 passed; not applicable: frozen, rebuilt, levels, faults

runs/release_1.4_layout.sha256 holds the checksums of the release's
``final.v``, ``final.def`` and GDS, written by ``sha256sum`` on this build
folder. runs/img/dft_1.4.png is ``make dft-picture`` on the routed layout:
the four chains in red, lime, cyan and orange, and the spare groups in
magenta, each marked S.

.. image:: img/dft_1.4.png
   :width: 480

Figures beside release 1.3
--------------------------

=====================================  ======================  ========================  ==========================
figure                                 limit                   1.3                       1.4
=====================================  ======================  ========================  ==========================
setup, func, slow                      no negative slack       0.316 ns                  0.666 ns
setup, shift, setup checks only        no negative slack       3.884 ns (fast)           4.126 ns (fast)
hold, both modes, every corner         no negative slack       0.091 ns                  0.093 ns (fast)
recovery and removal, worst            no negative slack       0.363 ns                  0.151 ns (removal, func,
                                                                                         fast)
core_clk insertion, slow               at most 3.5 ns          2.729 ns                  2.697 ns
core_clk skew, slow and fast           at most 0.6 ns          0.374, 0.146 ns           0.329, 0.149 ns
link trees skew, A and B (slow)        at most 0.5 ns          0.078, 0.040 ns           0.086, 0.074 ns
clock slew at clock pins, typ          150 ps                  111.7 ps                  107.7 ps
port skew, func and shift              1.2 ns                  0.780, 0.693 ns           0.780, 0.568 ns
static IR drop, VDD and VSS            3%                      0.40%, 0.36%              0.39%, 0.35%
power, sustained workload              (stated only)           54.66 mW                  55.22 mW
clock power                            (stated only)           7.75 mW                   8.15 mW
decision port D - E, slow              -8.95 to -4.3 ns        -7.743 to -5.419 ns       -7.852 to -5.636 ns
decision port D - E, fast              -8.95 to -4.3 ns        -6.387 to -5.190 ns       -6.426 to -5.273 ns
dec_clk duty, slow / typ / fast        at least 40% (10 pF)    47.0 / 46.2 / 46.6%       47.4 / 46.4 / 46.7%
dec_clk lowest peak, slow              crosses VIH (2.0 V)     2.804 V (93.5%)           2.809 V (93.6%)
restart, final netlist                 within 1 us             439.1; all 390.3 ns       439.1; all 390.3 ns
restart, layout's delays, slow/fast    within 1 us             479.9, 390.3 ns           479.9 (A), 390.3 ns (B),
                                                                                         both corners
cell area                              (stated only)           615,591 um2               631,812 um2
logic cells                            about 31,000            29,627 + 2                29,766
spare cells                            (stated only)           none                      13,192 um2 in 59 groups,
                                                                                         2.14% of the cell area
scan chains                            (stated only)           2,245, 2,246, 143, 143    1,194, 1,194, 1,194, 1,195
shift cycles a pattern                 (stated only)           2,246                     1,195
scan stitch length, pin to pin         (stated only)           137,544 um                128,051 um
floorplan and placed utilisation       52% at the floorplan    52.00%                    52.00%; placed 57.23%,
                                                                                         56.73% without spares
repair rounds, nets rerouted           (stated only)           whole die, 2 rounds       40,312 (fallback), 303
repair rounds, route time              (stated only)           36 and 36 min             2,312 s and 981 s
whole ``make signoff``                 4 h on 8 threads        4 h 22 min 32 s           3 h 5 min 4 s from empty
=====================================  ======================  ========================  ==========================

The spare cells by kind, from ``make check-spares`` on the release layout
(each kind's farthest distance is from any placed cell, bar 300 um):

==========  ==================  =====  ===========
kind        master              cells  farthest
==========  ==================  =====  ===========
inv         sg13g2_inv_1        118    276 um
nand2       sg13g2_nand2_1      118    280 um
nor2        sg13g2_nor2_1       118    260 um
and2        sg13g2_and2_1       59     271 um
or2         sg13g2_or2_1        59     268 um
mux2        sg13g2_mux2_1       59     265 um
xor2        sg13g2_xor2_1       59     262 um
buf         sg13g2_buf_2        59     265 um
sdff        sg13g2_sdfrbpq_1    59     261 um
icg         sg13g2_slgcp_1      59     275 um
tie         sg13g2_tielo        236    (seven loads each)
==========  ==================  =====  ===========

The groups are 53 in the core, 1 in link A's region, 4 in link B's and 1 in
the SPI region. Their inputs are tied low, so they add no switching, and
their leakage from Liberty at the typical corner is about 0.16 uW of the
55.22 mW. The power rises by 0.56 mW and the clock power by 0.40 mW against
release 1.3 all the same: the spares spread the placement (57.23% placed
against 56.73% without them) and the tree and wires follow, and no run has
yet split the rise by cause. The link trees and the fast core_clk skew also
miss release 1.3's figures, within their limits.

The release 1.3 figures are from runs/release_1.3.rst. The 1.4 figures are
sign-off's report and the own checks of the run at ``51799d6``, and the
utilisation, chain and stitch figures are the flow's reports of the run from
an empty folder.

Open items
----------

- Four release 1.3 figures are not held: the power (55.22 against
  54.66 mW), the clock power (8.15 against 7.75 mW), the link trees' skew
  (0.086 and 0.074 against 0.078 and 0.040 ns) and the fast core_clk skew
  (0.149 against 0.146 ns). Each is within its limit, and no run has split
  the rise by cause.
- The first repair round fell back to the whole die (above). Its held route
  closed on the 829 changed nets and the first antenna step, and failed on
  the second antenna step at a non-default-rule clock net.
- The repair rounds' router lists 650 to 700 spacing violations at held
  clock buffers and non-default-rule nets in each session, and sign-off's
  DRC finds none.
- The run from an empty folder was made at ``9c2dd4d``, and the release
  commit ``51799d6`` changes only own checks and their bad inputs, so its
  ``make signoff`` rebuilt nothing. No run has built the layout from an
  empty folder at ``51799d6`` itself.
- Carried over: the SDF runs judge only the bench's open-loop runs and merge
  each cell's arcs into one rise and one fall delay; the pad model has no
  package, board or supply noise; per-cycle current only at the typical
  corner.
