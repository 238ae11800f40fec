Release 1.2
===========

Release 1.2 of Pontedera-TTP is test work on release 1.1, and it carries one
fix that a new test found. It is commit ``86c7ffd``, judged by one ``make
signoff`` from an empty build folder (below). Its RTL is that of ``1340f6d``
(the merge fix), and its flow scripts and constraints are those of release
1.1. The unit proofs of two mutant survivors, the ``dec_clk`` pad waveform
and these records were committed after it and change no file that the run
reads.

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
- **The final netlist with the layout's delays** (runs/sdf_sim.rst, review
  lines R4-04 and R4-06). SDF of both modes at the slow and fast corners
  from sign-off's extraction, carried onto a flat copy of the final netlist
  with setup, hold, recovery and removal checkers. The bench's restart and
  workload runs are recorded on the netlist without delays in Verilator and
  replayed in Icarus, and the bench then judges each replay from the
  netlist's own answers, played back to it. The runs are open-loop
  (``+open_loop=1``), so that the bench's stimulus never waits on the chip's
  answers, and the bench's inputs must equal the record's. Every chain is
  shifted at 25 MHz on the shift SDF. The check (``check-sdf``) runs inside
  ``make signoff``, beside the sign-off run.
- **Unit proofs of survivors** (runs/mutants.rst, ``make formal-mutants``).
  SymbiYosys proves the reorder buffer's and the merge's survivors
  equivalent at their units, and traces the link monitor's survivor to a
  difference that no test reaches.

Sign-off
--------

``make signoff`` ran from an empty build folder (``build`` a link to a new
folder) and took 6 h 8 min 1 s (22,081 s) on 8 threads, on the 15-core machine shared with
other simulations: the flow to the GDS and views 2 h 55 min 46 s (two ECO rounds, their
routes 45 and 43 min),
then the sign-off run and the own checks, with ``check-sdf`` beside them,
3 h 12 min 15 s. The sign-off run took 71 min, and the restart replays,
2 h 25 min and 2 h 18 min on one thread each, set the length of the rest. It was started at ``8ff019a``. At 02:56, 1 h 30 min in and while
the first ECO round routed, its checkout was moved to ``86c7ffd``, whose
additions are the open-loop runs for ``check-sdf`` (the testbench, the SDF
runs' plusargs in ``flow/checks.mk`` and ``scripts/checks``), the unit
proofs and records. No stage of the flow reads those files, and the stages'
content stamps cover none of them. The make processes that were running
had read the makefiles of ``8ff019a``, which differ only in the SDF runs'
plusargs and the include of ``flow/formal.mk``; the SDF check, the sign-off
run and the own checks started after the move and read ``86c7ffd``. The
final netlist and DEF are the same, byte for byte, as those of the earlier
release 1.2 layout built at ``1340f6d``.

The sign-off command gave SIGNOFF PASS with 29 checks passing (not
applicable: frozen, rebuilt, levels, faults, record) and renewed
runs/signoff.csv with ``--record``. Every own check passed inside it: clock
trees, decision window, TopMetal2 spacing, utilisation, the four-state run,
the scan shift, recovery and removal, the restart check (both runs), the pin
order, the supply currents, the per-cycle current and the SDF runs (below).
``signoff run signoff/pontedera.toml --release`` on the layout gave
SIGNOFF PASS with 30 checks in 2,481 s, the record check finding all 24
recorded figures within their tolerance; at a release only the first set of runs counts, which gives
98.3% of lines, 98.0% of branches and 28 of 30 and 16 of 20 mutants.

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
restart, layout's delays, slow, fast   within 1 us             not run                 479.9, 390.3 ns (40 of 40)
=====================================  ======================  ======================  ======================

The link trees stay above release 1.0's figures, a listed miss since
release 1.1. runs/tables_1.2.rst sets the power, clock-cell, tree and
delay-cell tables of releases 1.2 and 1.1 side by side. The synthesis of the changed RTL gave 333 more logic cells
than release 1.1's, with the same 4,777 registers.

The final netlist with the layout's delays
------------------------------------------

``check-sdf`` inside this ``make signoff`` (runs/sdf_sim.rst): the SDF of
both modes annotated in full at both corners, with every register's checks
on but those of the 86 synchroniser registers. The records of the open-loop
runs on the netlist without delays passed the bench (``restart_all_ns``
390.3, throughput 99.951 Mtag/s, decision latency 2.98 cycles).

==========================  ==========  =======  ===========================================================
run                         simulated   time     result
==========================  ==========  =======  ===========================================================
scan shift, slow and fast   97.8 us              4 chains match at both corners, no checker line
workload, slow              836.9 us    5,733 s  every sample as recorded; BENCH PASS on the replay's
                                                 outputs, decision latency 3.73 cycles
workload, fast              836.9 us    5,717 s  every sample as recorded, one set a cycle early; BENCH
                                                 PASS, decision latency 2.92 cycles
restart (probe), slow       999.1 us    8,724 s  parts from the record after link A's fifth restart;
                                                 BENCH PASS, 40 of 40 restarts back in service within
                                                 479.9 ns
restart (probe), fast       999.1 us    8,266 s  218 SPI samples and one set a cycle off the record; BENCH
                                                 PASS, 40 of 40 within 390.3 ns
==========================  ==========  =======  ===========================================================

No setup, hold, recovery or removal window was broken in any run, and no
sample that the bench takes was at an unknown level. In every judged replay
the bench drove the record's inputs change by change, so it judged the
netlist's own answers to its own requests, and the control with
``spi_miso`` inverted failed. The restart criteria of the specification
hold with the layout's delays at both corners: every restart back in service
within 1 us, the lost-tag counters equal to the tags discarded, and the
configuration intact. At the fast corner every restart takes the time of the
record. At the slow corner 35 do; four on link B lose one probe more (400.3
ns), and link A's tenth loses one more and is back with the next probe
marker (479.9 ns).

Open items
----------

- ``dec_clk`` at the pin: the pad's transistor netlist into 10 pF
  (runs/pad_waveform.rst, review line R4-05) swings past 2.0 and 0.8 V in
  every cycle at every corner, but at the slow corner it turns back at 86%
  of the 3.0 V supply and stays high for 3.604 ns at 50% (36% duty), under
  the 40% that we allow a forwarded clock. ``make pad-waveform`` fails
  there and is not part of ``make signoff``. The fix, about 0.3 ns more high
  phase at the pad's input, changes the layout and is left to a later
  release. The pad diodes are modelled as capacitances, since their models
  stop ngspice.
- Five mutants survive sign-off's draw (runs/mutants.rst). The reorder
  buffer's entry 0 mux and a term of the merge fix are proved equivalent at
  their units; the link monitor's survivor differs at the unit when a link
  reset comes in the cycle in which the link side is released, which no
  test reaches; the two in the register file are argued from SPI timing.
- The SDF runs judge the bench's open-loop runs, not its ordinary ones, whose
  stimulus waits on the chip's answers in three places.
- The link trees miss release 1.0's skew (review line R3-21).
- The ECO routes the whole die in every round (two rounds here).
- CI took 24 min 13 s on an idle machine at ``eacc4c1`` (runs/ci.rst),
  over the 20 minutes aimed at, since the second set of runs adds to its
  coverage and mutant runs.
- Carried from 1.0: per-cycle current only at the typical corner.
