Release 1.1
===========

Release 1.1 of Pontedera-TTP keeps the function of release 1.0 and spends
less power on its clocks. It is commit ``0731e48``, which holds the RTL of
``a09fa16`` (62 clock gates), the flow of ``1cfd99d`` (the designed core_clk
tree as built in the fourth pass) with the per-cycle current script of
``abb4f22``, and the sign-off figures that ``make signoff`` recorded in
runs/signoff.csv. Later commits change only records and documents. The
testbench is the locked one, unchanged.

A first sign-off of release 1.1 was made at commit ``c25ac6c`` (flow
``9bc3de7``, the third pass of runs/pass_1.1.rst). It gave SIGNOFF PASS, but
its core_clk tree missed the release's insertion and skew targets (3.205 and
0.435 ns against 3.0 and 0.4 ns), its link A tree's skew rose to 0.300 ns,
and the last step of its ``make signoff`` failed. The fourth pass mends the
tree and that step, and it is the release layout. The table below keeps the
third pass's figures beside the release's.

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
  Clock trees section, review lines R2-04, R3-01 and R3-18 to R3-20). A
  trunk of ``sg13g2_buf_16`` on a non-default rule (double width and spacing
  on Metal4 and Metal5), one at least every 600 um, runs from the core_clk
  pad at mid-north, west of the keep-out, to a hub and one tap per group of
  sinks (eight groups, taken by position from the placed database). Under
  each tap a local tree is built with the tap as its root, each clock gate
  heads its own subtree, and the cells are sized level by level to 0.10 ns
  of load slew. Balance is set once per subtree and per tap on the
  midpoint of each subtree's sinks, by short ``sg13g2_buf_1`` chains; no leaf
  net is delayed on its own. The tree is built on a clock wire estimate that
  matches the extraction, and the link reset synchronisers sit beside their
  link's registers. The plan, the tree-stage runs and why a fishbone and not
  an H-tree are in runs/tree_1.1.rst.
- **Hold cells at the pins that need them** (review line R3-07). The tree
  stage puts each func hold cell at its capture pin, the largest that the
  pin's setup slack can spare, and the shift-hold and reset-leg cells at
  their pins within each pin's func budget; the resizer mends only what is
  left.

The passes found and fixed more (review lines R3-03 to R3-20,
runs/pass_1.1.rst): the SPI clock's inverter as a tree root and the fanout
split (R3-09), the ECO's repair route at SRAM pin edges (R3-10), the ECO's
margin read before its edits (R3-11), a second setup round after hold repair
at global route (R3-12), clock-pin slew on sign-off's extraction (R3-13 and
R3-16), the row under the keep-out whose VSS rail the smaller core had cut
off (R3-15), the dangling buffer after the ``dec_clk`` retap (R3-14), and
the per-cycle current dump that left out the gates' pins (R3-17).

Sign-off
--------

``make signoff`` ran at flow commit ``1cfd99d`` on 8 threads (runs/pass_1.1.rst,
fourth pass), starting at the tree stage in a build folder whose earlier
stages' content stamps matched, and judged the layout with ``signoff run
signoff/pontedera.toml -j 8 --record``::

    SIGNOFF PASS pontedera: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

with an empty ``signoff/pending``. The record check had nothing to compare against, because this run
rewrote runs/signoff.csv (22 figures). DRC ran for 3,295 s and was clean,
with the 1,062 markers where a bond pad meets its I/O cell inside the kit's
cells not counted; LVS matched 22 of 22 items. The SRAMs and pad cells are
black boxes to both. ``signoff run
signoff/pontedera.toml --release -j 6`` on the same layout, in its own
folder (``build/signoff/release``), with an empty ``signoff/pending``::

    SIGNOFF PASS pontedera: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

It took 2,170 s on 6 threads (DRC 2,163 s, LVS 22 of 22). The record check
compared 24 items against runs/signoff.csv, as this layout's ``make
signoff`` had just written it, and all lay within 2%. The release DRC left
out the kit's extra rules, which the command does for a release of over
10,000 cells (591 rules); the run inside ``make signoff`` on the same GDS
ran them too (863 rules) and was clean as well.

=====================================  ======================  ======================  ======================  ======================
target                                 specification           1.0                     1.1, third pass         1.1
=====================================  ======================  ======================  ======================  ======================
setup, func, slow                      no negative slack       0.142 ns                0.485 ns                0.427 ns
setup, shift, setup checks only        no negative slack       4.198 ns (fast)         4.183 ns (fast)         3.993 ns (fast)
shift, sign-off figure (recovery)      no negative slack       0.874 ns (slow)         2.684 ns (slow)         2.302 ns (slow)
hold, func and shift, all corners      no negative slack       0.033 ns (fast)         0.089 ns (fast)         0.069 ns (fast)
slew, capacitance, fanout              Liberty and SDC limits  no pin over             no pin over             no pin over
clock slew at clock pins               150 ps at typical       78.8 ps                 104.2 ps                105.7 ps
port skew                              2% or 300 ps (3%)       1.126 of 1.2 ns         0.929 of 1.2 ns         0.892 of 1.2 ns
static IR drop                         3% per rail             0.71% VDD, 0.63% VSS    0.37% VDD, 0.36% VSS    0.39% VDD, 0.37% VSS
power, sustained workload              (stated only)           91.75 mW                54.72 mW                54.92 mW
clock power                            (stated only)           39.24 mW                7.84 mW                 8.09 mW
DRC with density, LVS                  clean, no waiver        clean                   clean                   clean
gate-level runs, both netlists         all pass                24 of 24                24 of 24                24 of 24
coverage, lines and branches           90%                     98.3%, 98.1%            98.3%, 98.0%            98.3%, 98.0%
mutants                                26 of 30, 14 of 20      27 of 30, 19 of 20      28 of 30, 17 of 20      28 of 30, 17 of 20
die area                               at most 6,002,500 um2   6,002,500 um2           6,002,500 um2           6,002,500 um2
=====================================  ======================  ======================  ======================  ======================

The worst setup path is now link B's reorder buffer to the merge
(``u_link_b_reorder.read_slot`` to ``u_merge.frontier[4]``), with 0.427 ns;
the register file's response path that limited release 1.0 and the third
pass is no longer the worst. The hold figure is sign-off's, which counts
removal: the worst is ``spi_cs_n`` to an SPI register's reset pin at the
fast corner (0.069 ns), and the worst register-to-register hold is
0.0745 ns (a sorter count bank to ``closed_bank``'s scan input, shift,
fast). Port skew is 0.892 ns on spi_sclk in func at the slow corner and
0.684 ns on core_clk in shift (the shift port-skew figure that release 1.0
had at 1.126 ns).

Release targets
---------------

=====================================  ======================  ======================  ======================  ======================
target                                 1.1 target              1.0                     1.1, third pass         1.1
=====================================  ======================  ======================  ======================  ======================
clock power                            at most 20 mW           39.24 mW                7.84 mW                 8.09 mW, met
power                                  at most 77.99 mW        91.75 mW                54.72 mW                54.92 mW (-40.1%), met
core_clk insertion, slow               at most 3.0 ns          3.373 ns                3.205 ns                2.710 ns, met
core_clk skew, slow                    at most 0.4 ns          0.534 ns                0.435 ns                0.381 ns, met
core_clk skew, fast                    at most 0.4 ns          0.215 ns                0.184 ns                0.170 ns, met
balancing cells                        at most 500             3,878                   70                      74, met
link trees at 1.0's figures or better  skew A, B (slow)        0.067, 0.028 ns         0.300, 0.054 ns         0.100, 0.054 ns, missed
setup, func, slow                      at least 0.142 ns       0.142 ns                0.485 ns                0.427 ns, met
hold, both modes, every corner         at least 0.033 ns       0.033 ns                0.089 ns                0.069 ns, met
shift port skew                        at most 1.126 ns        1.126 ns                0.778 ns                0.684 ns, met
decision port D - E, 0.5 ns each side  -8.95 to -4.3 ns        -7.876 to -5.035 ns     -7.946 to -5.309 ns     -7.900 to -5.306 ns, met
=====================================  ======================  ======================  ======================  ======================

Power by group and role, the clock cells by role and count, insertion and
skew per tree at both corners, the core_clk sinks by tap and the delay cells
by mode and class of release 1.1 and release 1.0 are in runs/tables_1.1.rst,
written by scripts/release_tables.py from this layout and release 1.0's.
In short:

- Clock power fell from 39.24 to 8.09 mW. The 3,878 balancing buffers
  (18.04 mW) became 74 (0.16 mW), and the tree builder's 1,040
  ``sg13g2_buf_16`` (18.52 mW) became 1,243 cells sized to their loads (402
  ``buf_2``, 657 ``buf_4``, 155 ``buf_8``, 29 ``buf_16``; 5.67 mW), with 15
  trunk cells (0.38 mW) and 27 tap, root and gate-driver cells (0.51 mW).
  Against the third pass's 7.84 mW, the tree cells, sized to 0.10 ns of
  slew rather than 0.12 ns, draw 0.54 mW more, and the shorter trunk with
  its taps 0.17 mW less.
- Sequential power fell from 19.37 to 13.93 mW with the gates.
- Delay cells: 983 ``sg13g2_dlygate*`` against 1,264 (1,034 on the third
  pass). Func hold cells stand at their capture pins (461, 352 of them
  straight on the pin and the rest in chains that end there, and 39 more
  from the resizer and the ECO); shift hold cells are 356 against 556,
  reset-leg cells 111 against 106, SRAM input hold cells 14 against 214.

Clock trees
-----------

Own clock-tree check on sign-off's extraction, func (shift reads the same on
core_clk)::

    core_clk    slow 2.330 to 2.710 ns (skew 0.381)   fast 0.979 to 1.149 ns (0.170)
    link_a_clk  slow 1.225 to 1.324 ns (0.100)        fast 0.491 to 0.529 ns (0.038)
    link_b_clk  slow 1.253 to 1.306 ns (0.054)        fast 0.513 to 0.535 ns (0.022)

The core_clk insertion is 2.710 ns against the release's 3.0 ns target,
0.495 ns less than the third pass. The trunk's longest run from the pad has
four ``sg13g2_buf_16`` stages where it had seven. On the latest sink's clock
path (sign-off's slow extraction, with its derates) the pad gives 0.43 ns,
five trunk stages and one balancing buffer 0.90 ns, the link A reorder tap
with the chain of three ahead of its free root 0.56 ns, and the free root,
four tree levels and the ECO's leaf buffer 0.95 ns, to 2.846 ns at the
register.

The skew is 0.381 ns at the slow corner against the 0.4 ns target, and
0.285 ns before the ECO. The first ECO round set both ends: it gave three
sorter registers on an inner net of the tree a leaf buffer of their own,
which made ``closed_bank`` the latest sink, and it upsized a gate driver,
which brought the sorter's shot-gate subtree to the early end
(runs/pass_1.1.rst, fourth pass).

The link trees read 0.100 ns (A) and 0.054 ns (B) against release 1.0's
0.067 and 0.028 ns. Link A was 0.300 ns on the third pass, where its reset
synchroniser sat 700 um from the link's other registers; it now sits beside
them (review line R3-19). What is left is the tree builder's spread between
leaves, which a cell size on half a tree and a buffer chain on a subtree
did not narrow (review line R3-21).

Own checks
----------

Inside ``make signoff`` on the release layout, all passing: the clock trees
above (limits 3.5 ns and 0.6 ns on core_clk, 0.5 ns on each link); D - E
-7.900 to -5.747 ns (slow) and -6.433 to -5.306 ns (fast) inside -8.95 to
-4.3 ns, at least 1.0 ns from each end; TopMetal2 spacing clean;
utilisation 51.97% over the core less the keep-out; the four-state run with
every output known after reset; scan shift on all four chains (2,245, 2,246,
143 and 143 flops); recovery and removal on every asynchronously reset
register (runs/recovery_removal.rst; the worst is removal 0.080 ns in func
at the fast corner on ``u_core.u_spi_target.miso_shift[18]``, SPI frame
reset, against 0.227 ns in release 1.0 and 0.106 ns on the third pass); the
restart run on the final netlist (439.1 ns back in service, no delays
annotated); the pin order of 88 pads (runs/pin_order.csv); the supply table
(runs/supply_currents.rst: VDD 33.23 mA and IOVDD 4.56 mA on average,
against 63.92 and 4.56 mA in release 1.0); and the per-cycle currents
(runs/peak_current.rst), whose consistency test read 1.5% against its 5% (the highest cycle
42.53 mA of VDD, 6.08 mA per VDD pad). ``make own-checks-selftest`` shows each
own check failing on its bad input.

Time
----

``make signoff`` of this layout ran on 8 threads at ``1cfd99d`` from 13:01
to 16:23, 3 h 21 min 34 s (12,094 s) in all, in a build folder that held the third pass's
synthesis, floorplan, scan, power grid and placement with matching content
stamps, so it started at the tree stage: the tree and its repair 4 min
42 s, global route 4 min 53 s, detailed route 37 min 48 s, one ECO round
59 min (its reroute 50 min), finish, GDS and views 11 min 32 s, sign-off
57 min (DRC 3,295 s) and the own checks and current reports 27 min,
with the release sign-off of the same layout running beside them. The
per-cycle current script of ``abb4f22`` came into the checkout while the
flow was routing, before the run reached that step; no file of the flow
stages changed during the run. The stages it took over ran in 4 min 8 s in
the whole run from an empty folder at ``9bc3de7``, whose files for them are
the same. A whole
``make signoff`` from an empty folder at this flow has not been timed. The
first sign-off of release 1.1 took 5 h 3 min 7 s from an empty folder at
``9bc3de7``, three ECO rounds included; release 1.0's took 1 h 44 min.

Open items
----------

- The link trees are not at release 1.0's figures: link A 0.100 ns and link
  B 0.054 ns of skew at the slow corner, against 0.067 and 0.028 ns; the
  limit is 0.5 ns. Three changes were tried: the reset synchronisers beside
  their registers (link A from 0.300 to 0.100 ns), a smaller cell on the
  earlier half of each tree (no change) and buffer chains on the subtrees
  below the mux (an overshoot). What is left is the tree builder's spread
  between leaves (review line R3-21).
- The core_clk skew meets its 0.4 ns target with 0.019 ns to spare, and the
  ECO's clock session set both ends of it (0.285 ns before the round). The
  taps stand up to 0.1 ns apart by midrange, because an overshoot of the
  tap balance is not taken back (review line R3-20).
- Removal on the SPI frame reset has 0.080 ns at the fast corner, less than
  release 1.0's 0.227 ns; every check is met.
- The ECO reroutes the whole die in every round, and paths move between
  rounds. The release layout needed one round and the third pass three
  (runs/pass_1.1.rst).
- Over 100 cycles the SRAMs read 19.35 mW against 10.79 mW on the whole
  window, a state-dependent reading that was not traced pin by pin
  (runs/peak_current.rst).
- A whole ``make signoff`` of this flow from an empty folder has not been
  timed (Time).
- Carried from release 1.0: per-cycle current only at the typical corner and
  without delays, no routed delays in the final-netlist restart run, and the
  mutant survivors (two of 30 and three of 20 in 1.1, runs/mutants.rst).
