Layout of the tag-loss mends
============================

The RTL with the three tag-loss mends (runs/tag_loss_mends.rst) needs a new
layout from synthesis. Two runs of ``make signoff`` built it on 8 threads in a
worktree next to the lock, with ``build`` a link to one new folder. Neither
gave a layout that signs off: after three repair rounds the register read path
still misses setup by 0.607 ns at the slow corner on sign-off's extraction.
This record gives the runs, the cause as far as it was read, and what is left.

Runs
----

**From an empty folder, at** ``943667a``. Synthesis gave 32,096 cells and
477,804 um2 of standard cells, and the floorplan 51.98% over the core less
the keep-out (the die stays at the pad ring's 2,450 um). The routed database
missed setup by 1.489 ns (``u_link_b_corrector.queue_valid[2]`` to
``u_link_b_monitor.lost_add[9]``, through unbuffered nets of 150 to 245 fF
with 1.1 to 1.7 ns of slew), which the first repair round mended. The
second round's antenna step then stopped the run after 5,491 s::

    Error: eco.tcl, 897 vector::_M_range_check: __n (which is 0) >= this->size() (which is 0)

The round's route step, run alone on the same databases with each global
route caught, showed that the incremental global route around the antenna
repair ended normally and the whole global route after it stopped with this
error. Without the incremental mode the whole global route passed and the
round went on (``b86958d``). Its held route of the 78 antenna nets then left
4 router violations and fell back to a route of the whole die, as the round
is written to do. That test was stopped there, and the flow run below
carried the fix.

**Again at** ``b86958d``, on the same folder. Every stage stamp up to the
detailed route matched, so the run started at the repair rounds:

========  =====================================  ===============================  ==========
round     input on sign-off RC, slow setup       route                            route time
========  =====================================  ===============================  ==========
1         -1.489 ns (TNS -4.09)                  held route did not close, whole  2,172 s
                                                 die (42,941 nets)
2         -0.718 ns (TNS -3.42)                  292 nets held                    1,078 s
3         -0.614 ns (TNS -4.15)                  52 nets held                     631 s
result    -0.607 ns                              no rounds left                   none
========  =====================================  ===============================  ==========

Each round reported its own result on the flow's nominal extraction as met
(slow setup 0.050, 0.091 and 0.099 ns), and sign-off's extraction of the
same database read -0.718, -0.614 and -0.607 ns. Hold, electrical and clock
checks passed from round 2 on. The first round in the second run did not
repeat the first run's (whose result read -0.219 ns): the fallback's whole
route differs between the two runs at the same thread count.

The sign-off run inside the second ``make signoff`` gave SIGNOFF FAIL with
28 checks passing and one failing::

    FAIL  slack        41 of 42 items passed, 2069 s
        fail setup/func/slow_1p08V_125C: -0.60667 ns (at least 0), u_core.u_registers.access_address[0]$_DFF_PN0_/Q to u_core.u_registers.response_data[1]$_DFF_PN0_/D; 20 of 10285 endpoints miss, by 4.241 ns in all
    SIGNOFF FAIL pontedera (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, structure, equivalence,
placement, antenna, crossings, LVS, grid, routing, parasitics, electrical,
corners, constrained, clocks, sdc, exceptions, bench (18 items), DRC,
gatesim (24 runs), macros, coverage, rtl, power, IR, mutants (26 of 30 and
18 of 20) and goals. Its figures beside release 1.4's:

===============================  ==================  ==================
figure                           1.4                 this layout
===============================  ==================  ==================
setup, func, slow                0.666 ns            -0.607 ns
setup, func, fast                                    1.009 ns
setup, shift, slow (recovery)    1.518 ns            0.915 ns
hold, both modes                 0.093 ns            0.100 ns (fast)
clock slew at clock pins, typ    107.7 ps            105.0 ps
port skew                        0.780 ns            0.810 ns
static IR drop                   0.39%               0.38%
power, sustained workload        55.22 mW            56.73 mW
clock power                      8.15 mW             8.23 mW
cell area                        631,812 um2         665,061 um2
logic cells                      29,766              32,093
===============================  ==================  ==================

Of the own checks that ran after it, the clock tree, decision window,
TopMetal2 spacing, utilisation (51.98%), four-state run, scan shift and
recovery and removal checks passed by 01:00 UTC. The restart runs on the
netlist, the pad waveform, the supply currents and the SDF runs were still
running when this record was written, and their results are not recorded.

Cause
-----

Every failing endpoint is a ``response_data`` bit of ``register_file``,
from ``access_address[0]``. The path on sign-off's extraction of the final
database, from the judgement of the third round's result::

    access_address[0]/Q   sdfrbpq_2   310 fF   0.954 ns
    fanout23626/X         buf_1       152 fF   1.030 ns   (1646, 1085)
    _40092_/Y             inv_1        89 fF   0.898 ns   (1648, 1085)
    place16668/X          buf_2       208 fF   0.602 ns   (1577, 1085)
    place16519/X          buf_1       111 fF   0.567 ns   (1361, 1535)
    _40988_/Y             nor2_1      120 fF   1.485 ns   (1237, 1535)
    _40991_/Y             nor2_1      116 fF   1.238 ns   (1140, 1380)
    _41703_/Y             a22oi_1      52 fF   1.147 ns   (1133, 1202)
    response_data[1]/D                        12.389 ns   slack -0.607 ns

The read decode of ``access_address`` sits in the accumulator's corridor
(y about 1,085 um), the registers it selects lie north of 1,500 um, and the
response register lies back near 1,060 um, so the select nets cross about
0.5 mm twice through single-strength gates. Release 1.4's placement did not
have this path among its worst. Each repair round sizes on a fresh global
route, with a setup margin of the largest amount by which that estimate
reads an endpoint near a miss better than sign-off's extraction, plus
0.05 ns, capped at 0.5 ns. The rounds measured that amount at 2.754, 2.762
and 2.130 ns, so the cap held the margin at 0.5 ns, and a path that the
estimate reads over 0.5 ns too well is never repaired. The flow's nominal
extraction after the route does not show the miss either.

A sizing trial on the final database, in an OpenROAD session of its own
with sign-off's slow extraction read and the wires held, replaced five gates
of the worst path (``fanout23626`` and ``place16519`` to ``buf_4``,
``_40092_`` to ``inv_4``, ``_40988_`` and ``_40991_`` to ``nor2_2``):
the worst func setup slack at the slow corner went from -0.607 to -0.093 ns,
now at ``response_data[23]``. The trial ignores the placement and the wire
changes that the larger cells would bring. ``repair_timing`` on the same
extraction stopped with a segmentation fault in its setup repair, as the
repair rounds' script records for extracted parasitics.

Sizing rounds
-------------

``flow/scripts/size.tcl`` (``ab20bbe``) makes the trial above a stage: on
sign-off's extraction, with every wire held, it tries the next drive
strength of each combinational cell on the worst failing setup path, and
keeps a size only where the endpoint gains, the total negative slack does
not grow, hold stays at or above 0.05 ns and no limit is newly broken
(specification, Sizing rounds). Eco.tcl's route step then routes the
changed nets with the others held. A scratch run of one round on the final
database of the second run above, with the judgement of the third round's
result as its extraction (4 threads for the sizing, 4 for the route):

- six sizes tried and six kept, in 36 s::

      sized _40988_      sg13g2_nor2_1  -> sg13g2_nor2_2   response_data[1]   -0.607 -> 0.040 ns
      sized _40101_      sg13g2_nand2_1 -> sg13g2_nand2_2  response_data[23]  -0.605 -> 0.098 ns
      sized _40804_      sg13g2_a21oi_1 -> sg13g2_a21oi_2  response_data[18]  -0.116 -> 0.268 ns
      sized _41241_      sg13g2_nand2_1 -> sg13g2_nand2_2  response_data[9]    0.004 -> 0.335 ns
      sized _40991_      sg13g2_nor2_1  -> sg13g2_nor2_2   response_data[1]    0.040 -> 0.788 ns
      sized fanout23609  sg13g2_buf_1   -> sg13g2_buf_2    response_data[28]   0.040 -> 0.507 ns
      sign-off RC after sizing, wires held: setup 0.054 ns (TNS 0.000 ns), hold 0.100 ns

- placement moved 2 cells; the route took 32 of 43,008 signal nets with the
  others held, no router violation and no antenna, in 9 min 17 s;
- ``signoff run --only parasitics,slack,clocks,electrical`` on the result:
  all four passed (83 items), func setup 0.092 ns and hold 0.100 ns.

The scratch database was not used further. ``make signoff`` at ``ab20bbe``
on the same folder reused every stage up to the repair rounds, whose script
is back to the text of ``b86958d``, and ran the sizing rounds from the
repair rounds' result.

Still to do
-----------

- Close the register read path: give the endpoints whose estimate runs
  far ahead of sign-off's extraction a repair of their own (the 0.5 ns cap
  suits the rest), for example gate sizing along their paths on sign-off's
  extraction as in the trial above, or keep the read decode and the response register in the
  register file's region, then run ``make signoff`` again from the repair
  rounds (or from placement for a region).
- The restart runs on the netlist, the pad waveform, the currents and the
  SDF runs of this layout have no recorded result.

runs/img/clock_tree_tagloss.png is ``flow/scripts/clock_picture.tcl`` on the
final database of the second run (trunk red, taps lime, free subtrees cyan,
gated subtrees magenta, link and SPI trees blue).

.. image:: img/clock_tree_tagloss.png
   :width: 480
