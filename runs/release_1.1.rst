Release 1.1
===========

Release 1.1 of Pontedera-TTP keeps the function of release 1.0 and spends
less power on its clocks. It is commit ``c25ac6c``, which holds the RTL of ``a09fa16`` (62 clock gates), the flow of
``9bc3de7`` and the sign-off figures that ``make signoff`` recorded in
runs/signoff.csv at that flow commit. Commits after ``9bc3de7`` change only
records, documents and the ``make clock-picture`` target. The testbench is
the locked one, unchanged.

What changed and why
--------------------

Release 1.0's sign-off power run gave 39.24 of its 91.75 mW to the clock:
1,040 ``sg13g2_buf_16`` tree cells from the tree builder and 3,878
``sg13g2_buf_4`` balancing cells put in front of early leaf nets one at a
time drew 36.6 mW (runs/baseline_1.0.rst). The registers drew 19.37 mW, most
of them enable flops clocked every cycle. Release 1.1 changes three things.

- **Clock gates** (RTL, the specification's Clock gates section). 62 gates
  behind the ``clock_gate`` wrapper, each with its test enable on
  ``scan_en``: the ten counters, the count banks of the coincidence sorter,
  the reorder buffers' entries, the shot and decision registers, and the
  register file's access, configuration, threshold and response banks
  (runs/clock_gates.rst gives each gate's bank, flops and enable activity on
  the workload). This is an RTL change after freeze; its reason is the power
  table of release 1.0 (review line R3-02). Each gated bank loads on every
  gated edge, so a zero-delay simulation does not race. The locked bench
  passes 12 of 12 runs, coverage is 98.3% of lines and 98.0% of branches,
  and mutants are killed 28 of 30 and 17 of 20 (runs/mutants.rst lists the
  survivors).
- **A designed core_clk tree** (flow/scripts/cts.tcl, the specification's
  Clock trees section, review lines R2-04 and R3-01). A trunk of
  ``sg13g2_buf_16`` on a non-default rule (double width and spacing on
  Metal4 and Metal5) runs from the core_clk pad at mid-north, west of the
  keep-out, to a hub and one tap per group of sinks (eight groups, taken by
  unit from the placed database). Under each tap a local tree is built with
  the tap as its root, each clock gate heads its own subtree, and the cells
  are sized level by level to their loads. Balance is set once per subtree
  and per tap, by short ``sg13g2_buf_1`` chains; no leaf net is delayed on
  its own. The plan, the tree-stage runs and why a fishbone and not an
  H-tree are in runs/tree_1.1.rst.
- **Hold cells at the pins that need them** (review line R3-07). The tree
  stage puts each func hold cell at its capture pin, the largest that the
  pin's setup slack can spare, and the shift-hold and reset-leg cells at
  their pins within each pin's func budget; the resizer mends only what is
  left.

The passes that led to the release layout found and fixed more (review
lines R3-03 to R3-16, runs/pass_1.1.rst): the SPI clock's inverter as a tree
root and the fanout split (R3-09), the ECO's repair route at SRAM pin edges
(R3-10), the ECO's margin read before its edits (R3-11), a second setup round
after hold repair at global route (R3-12), clock-pin slew on sign-off's
extraction (R3-13 and R3-16), and the row under the keep-out whose VSS rail
the smaller core had cut off (R3-15).

Sign-off
--------

``make signoff`` ran at flow commit ``9bc3de7`` in 8 threads (runs/pass_1.1.rst,
third pass) and judged the layout with ``signoff run signoff/pontedera.toml
-j 8 --record``::

    SIGNOFF PASS pontedera: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

with an empty ``signoff/pending``. The record check had nothing to compare
against until this run wrote runs/signoff.csv (22 figures). DRC ran for
3,950 s with another run sharing the machine and was clean; LVS matched 22
of 22 items. ``signoff run signoff/pontedera.toml --release -j 8`` on the
same layout, in its own folder (``build/signoff/release``), with an empty
``signoff/pending``::

    SIGNOFF PASS pontedera: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

It took 2,241 s on 8 threads (DRC 2,232 s, LVS 22 of 22). The record check
compared 24 items against runs/signoff.csv and all lay within 2%. The
release DRC left out the kit's extra rules, which the command does for a
release of over 10,000 cells; the run inside ``make signoff`` on the same
GDS ran them too and was clean as well. Both list the 1,062 markers where a
bond pad meets its I/O cell inside the kit's cells as not counted, and leave
the SRAMs and pad cells as black boxes.

=====================================  ======================  ======================  ======================
target                                 specification           1.0                     1.1
=====================================  ======================  ======================  ======================
setup, func, slow                      no negative slack       0.142 ns                0.485 ns
setup, shift, setup checks only        no negative slack       4.198 ns (fast)         4.183 ns (fast)
shift, sign-off figure (recovery)      no negative slack       0.874 ns (slow)         2.684 ns (slow)
hold, func and shift, all corners      no negative slack       0.033 ns (fast)         0.089 ns (fast)
slew, capacitance, fanout              Liberty and SDC limits  no pin over             no pin over
clock slew at clock pins               150 ps at typical       78.8 ps                 104.2 ps
port skew (shift)                      2% or 300 ps (3%)       1.126 of 1.2 ns         0.929 (0.778) of 1.2 ns
static IR drop                         3% per rail             0.71% VDD, 0.63% VSS    0.37% VDD, 0.36% VSS
power, sustained workload              (stated only)           91.75 mW                54.72 mW
clock power                            (stated only)           39.24 mW                7.84 mW
DRC with density, LVS                  clean, no waiver        clean                   clean
gate-level runs, both netlists         all pass                24 of 24                24 of 24
coverage, lines and branches           90%                     98.3%, 98.1%            98.3%, 98.0%
mutants                                26 of 30, 14 of 20      27 of 30, 19 of 20      28 of 30, 17 of 20
die area                               at most 6,002,500 um2   6,002,500 um2           6,002,500 um2
=====================================  ======================  ======================  ======================

The worst setup path is still the register file's response path
(``access_address[2]`` to ``response_data[11]``), now with 0.485 ns. Port
skew is 0.929 ns on spi_sclk in func at the slow corner and 0.778 ns on
core_clk in shift (the shift port-skew figure that release 1.0 had at
1.126 ns).

Release targets
---------------

=====================================  ======================  ======================  ======================
target                                 1.1 target              1.0                     1.1
=====================================  ======================  ======================  ======================
clock power                            at most 20 mW           39.24 mW                7.84 mW, met
power                                  at most 77.99 mW        91.75 mW                54.72 mW (-40.4%), met
core_clk insertion, slow               at most 3.0 ns          3.373 ns                3.205 ns, missed
core_clk skew, slow                    at most 0.4 ns          0.534 ns                0.435 ns, missed
core_clk skew, fast                    at most 0.4 ns          0.215 ns                0.184 ns, met
balancing cells                        at most 500             3,878                   70, met
link trees at 1.0's figures or better  skew A, B (slow)        0.067, 0.028 ns         0.300, 0.054 ns, missed
setup, func, slow                      at least 0.142 ns       0.142 ns                0.485 ns, met
hold, both modes, every corner         at least 0.033 ns       0.033 ns                0.089 ns, met
shift port skew                        at most 1.126 ns        1.126 ns                0.778 ns, met
decision port D - E, 0.5 ns each side  -8.95 to -4.3 ns        -7.876 to -5.035 ns     -7.946 to -5.309 ns, met
=====================================  ======================  ======================  ======================

Power by group and role, the clock cells by role and count, insertion and
skew per tree at both corners, the core_clk sinks by tap and the delay cells
by mode and class of both releases are in runs/tables_1.1.rst, written by
scripts/release_tables.py from this layout and release 1.0's. In short:

- Clock power fell from 39.24 to 7.84 mW. The 3,878 balancing buffers
  (18.04 mW) became 70 (0.15 mW), and the tree builder's 1,040
  ``sg13g2_buf_16`` (18.52 mW) became 1,242 cells sized to their loads (735
  ``buf_2``, 387 ``buf_4``, 115 ``buf_8``, 5 ``buf_16``; 5.13 mW), with 24
  trunk and 27 tap, root and gate-driver cells (1.06 mW).
- Sequential power fell from 19.37 to 13.89 mW with the gates.
- Delay cells: 1,034 ``sg13g2_dlygate*`` against 1,264. Func hold cells now
  stand at their capture pins (379, 266 of them straight on the pin and the
  rest in chains that end there); shift hold cells are 389 against 556,
  reset-leg cells 187 against 106, SRAM input hold cells 19 against 214.

Clock trees
-----------

Own clock-tree check on sign-off's extraction, func (shift reads the same on
core_clk)::

    core_clk    slow 2.770 to 3.205 ns (skew 0.435)   fast 1.152 to 1.336 ns (0.184)
    link_a_clk  slow 1.396 to 1.696 ns (0.300)        fast 0.565 to 0.719 ns (0.155)
    link_b_clk  slow 1.237 to 1.291 ns (0.054)        fast 0.508 to 0.528 ns (0.020)

The core_clk insertion is 3.205 ns against the release's 3.0 ns target. On
the worst setup path's launch clock (sign-off's timing report, slow
corner, with its derates) the pad and its board driver give 0.580 ns, seven
trunk stages 1.12 ns, the balancing chain ahead of the accumulator's tap
0.55 ns, and the tap, its gate driver, the access gate and three tree levels
1.01 ns, to 3.261 ns at the register. The balance sets the mean of each subtree and tap
with whole ``sg13g2_buf_1`` steps, so the spread inside the subtrees stays:
0.435 ns at the slow corner against the 0.4 ns target. A shorter trunk
(a hub nearer the pad) and balancing to the latest sink rather than the
mean are the next steps; neither was tried in this release.

The link A skew of 0.300 ns comes from the two reset-synchroniser registers,
which the second ECO round put behind a buffer of their own to mend their
clock slew (review line R3-16). Read in one session on sign-off's slow
extraction with the SDC's derates, the other 141 link A register clock pins
lie within 0.07 ns of each other (1.466 to 1.534 ns), and the two
synchroniser registers arrive 0.25 ns after the latest of them (1.781 ns).

Own checks
----------

Inside ``make signoff`` on the release layout, all passing: the clock trees
above (limits 3.5 ns and 0.6 ns on core_clk, 0.5 ns on each link); D - E
-7.946 to -5.725 ns (slow) and -6.461 to -5.309 ns (fast) inside -8.95 to
-4.3 ns, at least 1.0 ns from each end; TopMetal2 spacing clean;
utilisation 51.97% over the core less the keep-out; the four-state run with
every output known after reset; scan shift on all four chains (2,245, 2,246,
143 and 143 flops); recovery and removal on every asynchronously reset
register (runs/recovery_removal.rst; the worst is removal 0.106 ns in func
at the fast corner on ``u_core.u_spi_target.miso_shift[30]``, SPI frame
reset, against 0.227 ns in release 1.0); the restart run on the final
netlist (439.1 ns back in service, no delays annotated); the pin order of 88
pads (runs/pin_order.csv); the supply table (runs/supply_currents.rst: VDD
33.04 mA and IOVDD 4.57 mA on average, against 63.92 and 4.56 mA in release
1.0); and the per-cycle currents (runs/peak_current.rst). ``make
own-checks-selftest`` shows each own check failing on its bad input.

Time
----

``make signoff`` of this layout ran on 8 threads in two parts: synthesis to
detailed route in 46 min 3 s at ``a5e1565`` (the same flow files up to the
route), then at ``9bc3de7`` from that routed database the three ECO rounds
(2 h 21 min), the GDS and views (11 min), sign-off (66 min) and the own
checks and current reports (25 min), 4 h 2 min 41 s, with a second ``make
signoff`` from an empty folder at ``9bc3de7`` sharing the 15-core machine
throughout. That second run, the whole ``make signoff`` from an empty
folder, took 5 h 3 min 7 s (18,187 s), measured, and gave the same SIGNOFF
PASS, the same runs/signoff.csv, an ECO result equal byte for byte and the
same per-cycle current failure. Release 1.0's
whole ``make signoff`` took 1 h 44 min; the three ECO rounds, each a route of
the whole die, are most of the difference.

The last step of ``make signoff``, the per-cycle current report
(scripts/peak_current.py), failed its consistency test: the registers',
gates' and clock's power averaged over 100 cycles read 6.7% from the same
window read at once, against its 5% (review line R3-17). ``make signoff``
therefore ended with an error after SIGNOFF PASS and every own check, and
runs/peak_current.rst was not rewritten: it is still release 1.0's table.

Open items
----------

- core_clk insertion (3.205 ns) and skew (0.435 ns) at the slow corner miss
  the release's 3.0 and 0.4 ns targets; the specification's 3.5 and 0.6 ns
  are met. What sets them is above (Clock trees).
- The link trees are not at release 1.0's figures: link A 0.300 ns of skew
  (the reset synchroniser behind its own buffer, review line R3-16) and link
  B 0.054 ns, against 0.067 and 0.028 ns; the limit is 0.5 ns.
- Removal on the SPI frame reset has 0.106 ns at the fast corner, less than
  release 1.0's 0.227 ns; every check is met.
- One tree buffer on the core_clk pad net drives nothing (review line R3-14).
- The per-cycle current report fails its consistency test (6.7% against
  5%, review line R3-17); the gap is in the sequential (6.9%) and
  combinational (11.6%) groups and was there in release 1.0 too (6.9% and
  13.3%), hidden by its clock power. No per-cycle table of the 1.1 layout
  exists.
- The ECO reroutes the whole die in every round, and paths move between
  rounds; this layout needed all three rounds (runs/pass_1.1.rst).
- Carried from release 1.0: per-cycle current only at the typical corner and
  without delays, no routed delays in the final-netlist restart run, and the
  mutant survivors (two of 30 and three of 20 in 1.1, runs/mutants.rst).
