Release 1.2
===========

Release 1.2 of Pontedera-TTP is test work on release 1.1, and it carries one
fix that a new test found. It is commit ``2bb6362``, which holds the RTL of
``1340f6d`` (the merge fix), the testbench and own checks of ``ab98637``, and
the layout of a new pass from synthesis that ``make signoff`` built and judged
(``make gds views`` from an empty folder at ``1340f6d``, then ``make signoff``
at ``f14a110`` in the same folder). The flow scripts and constraints are those of
release 1.1.

What changed and why
--------------------

- **A second set of testbench runs** (runs/mutants.rst). The testbench is no
  longer locked, so six runs stand beside the twelve of release 1.1, which
  are unchanged: ``reorder``, ``saturate``, ``merge_wait``, ``spi_limits``,
  ``hold_edge`` and the restart run with probe tags. Each prints functional
  coverage bins and fails on an empty one. They aim at the five mutants that
  release 1.1 left alive and at the two gaps of the restart record (the
  merge's waiting-rule guard and a first tag after the wait has run out).
- **A fix in the merge** (review line R4-01). ``merge_wait`` failed on every
  seed: in the cycle in which a waiting link turned active, the other link's
  head was judged against a bound that still came from the wait, and a
  marker was issued ahead of the waiting link's first marker, which then came
  late with 20 photons. The merge now counts the link as waiting for that
  cycle, and the specification's Merge section states it. The change is two
  terms of the pop decision. The project has no script for a functional
  patch on a routed database, so it was carried by a new pass from
  synthesis, with the flow of release 1.1.
- **Every restart held to 1 us** (runs/restart.rst, review line R4-02). With
  ``+probe=1`` the front end sends probe markers from the first edge of
  every restart, and the run holds all 40 restarts, idle starts included, to
  1 us.
- **The final netlist with the layout's delays** (runs/sdf_sim.rst). SDF of
  both modes at the slow and fast corners from sign-off's extraction,
  carried onto a flat copy of the final netlist with setup, hold, recovery
  and removal checkers. The bench runs are recorded on the netlist without
  delays and replayed in Icarus, and every chain is shifted at 25 MHz. The
  check (``check-sdf``) runs inside ``make signoff``, beside the sign-off
  run.

Sign-off
--------

``make signoff`` at ``f14a110`` found every stage of the folder up to date
and ran the sign-off command, which gave SIGNOFF PASS with 29 checks passing
(not applicable: frozen, rebuilt, levels, faults, record) and renewed
runs/signoff.csv with ``--record``. Every other own check passed inside it:
clock trees, decision window, TopMetal2 spacing, utilisation, the four-state
run, the scan shift, recovery and removal, the restart check (both runs) and
the pin order. ``check-sdf`` failed (below). ``signoff run signoff/pontedera.toml --release``
on the layout gave SIGNOFF PASS with 30 checks in 3,952 s, the record check finding all 24 recorded figures within their tolerance; at a release only the first set of runs counts, which gives 98.3% of lines, 98.0% of branches and 28 of 30 and 16 of 20 mutants.

The layout is a new pass of the release 1.1 flow on the fixed RTL. It needed
two ECO rounds: the first mended the routed database's setup (-0.454 ns),
hold, removal, clock slew and capacitance misses, and the second one register
output at 307.6 fF against 300 fF.

=====================================  ======================  ======================  ======================
figure                                 1.1 target              1.1                     1.2
=====================================  ======================  ======================  ======================
clock power                            at most 20 mW           8.09 mW                 7.75 mW
power                                  at most 77.99 mW        54.92 mW                54.65 mW
core_clk insertion, slow               at most 3.0 ns          2.710 ns                2.729 ns
core_clk skew, slow and fast           at most 0.4 ns          0.381, 0.170 ns         0.374, 0.146 ns
balancing cells                        at most 500             74                      77
link trees, A and B (slow)             0.067, 0.028 ns         0.100, 0.054 ns         0.078, 0.040 ns
setup, func, slow                      at least 0.142 ns       0.427 ns                0.316 ns
hold, both modes, every corner         at least 0.033 ns       0.069 ns                0.091 ns
shift port skew                        at most 1.126 ns        0.684 ns                0.693 ns
func port skew                         at most 1.2 ns          0.892 ns                0.780 ns
recovery and removal, worst            no negative slack       0.080 ns                0.363 ns
decision port D - E                    -8.95 to -4.3 ns        -7.900 to -5.306 ns     -7.782 to -5.193 ns
cells (synthesis, less buffers)        about 31,000            29,294                  29,627
testbench runs                         all pass                12 of 12                12 of 12 and 6 of 6
lines / branches, both sets            90%                     98.3% / 98.0%           98.9% / 98.5%
mutants caught                         26 of 30, 14 of 20      28 of 30, 17 of 20      28 of 30, 17 of 20
restart, RTL, every restart            within 1 us             not measured            390.3 ns
restart, netlist without delays        within 1 us             439.1 ns (30 of 40)     390.3 ns (40 of 40)
=====================================  ======================  ======================  ======================

The link trees stay above release 1.0's figures, a listed miss since
release 1.1. runs/tables_1.2.rst sets the power, clock-cell, tree and
delay-cell tables of releases 1.2 and 1.1 side by side. The synthesis of the changed RTL gave 333 more logic cells
than release 1.1's, with the same 4,777 registers.

The final netlist with the layout's delays
------------------------------------------

The SDF runs are in runs/sdf_sim.rst. Both modes' SDF annotated in full at
both corners, with every register's checks on but those of the 86
synchroniser registers. Inside ``make signoff`` every chain shifted at
25 MHz at both corners with no broken timing window, and the workload
replays gave the bench's answers (85 of 85 decision sets, every SPI
sample). The slow workload flagged five windows that the checker caused: two
SRAM enables leaving an unknown level at power-up, and three link receiver
registers held in the workload's closing chip reset. The restart replays
reproduced the record through link A's fifth restart and then parted from
it at both corners, because with real delays the synchronisers resolve a
cycle away from the zero-delay record (at the slow corner one probe shot's
decision set fewer). The check therefore failed, and the restart criteria
with delays stay open. Every replay took 1.3 to 2.1 h on one thread.

Open items
----------

- ``check-sdf`` failed inside release 1.2's ``make signoff``
  (runs/sdf_sim.rst, review line R4-06). The restart run with delays
  reproduces the record through link A's fifth restart at both corners, with
  no broken timing window, and then parts from it, because with real delays
  the synchronisers resolve a cycle away from the zero-delay record; a
  replay cannot judge the bench's restart criteria past that point, and the
  bench does not run with delays on either simulator here. The slow
  workload's five checker lines came from the checker (a power-up change
  from an unknown level and registers held in reset), which is fixed at
  ``5b384e4`` but not yet run again inside ``make signoff``.
- Five mutants survive (runs/mutants.rst): three argued since release 1.0,
  the reorder buffer's entry 0 mux that its clock gate hides, and one term
  of the merge fix. None has a formal proof.
- The link trees miss release 1.0's skew (review line R3-21).
- The ``dec_clk`` high phase at its output pad is shorter than the pad's
  delay into 10 pF at the slow corner, and the pin's waveform has not been
  simulated (review line R4-05).
- The ECO routes the whole die in every round (two rounds here).
- The release was built and judged in two steps in one folder, not by one
  ``make signoff`` from an empty folder at the release commit.
- CI took 25 min 30 s on a clean clone of ``ab98637`` while two layout runs
  shared the machine and CI ran at a lower priority; the second set of runs
  adds to its mutant runs. It has not been timed on an idle machine.
- Carried from 1.0: per-cycle current only at the typical corner.
