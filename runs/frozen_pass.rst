Frozen RTL: routed layout through the whole sign-off
====================================================

RTL freeze
----------

The RTL is frozen at commit ``9efd818`` (the merge's pop fanout, R2-01 of
doc/design_review.rst). The other findings of that review were answered in
the flow (R2-06 and R2-07) and needed no RTL change, and the restart run's
open losses turned out to be a testbench expectation (runs/restart.rst).
Later RTL changes need a reason from a report, a review or a failing test.
At freeze the bench has twelve runs, all passing, with 98.3% of lines and
98.1% of branches covered and 27 of 30 and 19 of 20 mutants caught, in CI.

Synthesis gives 31,228 cells without buffers and ties (461,905 um2). The
floorplan script sizes the core to 52.0% over the core less the keep-out:

=========================  ==========================================
figure                     value
=========================  ==========================================
die                        2,450 x 2,450 um (6,002,500 um2)
core                       1,725.12 x 1,723.68 um (2,973,555 um2)
keep-out                   545.28 x 548.10 um at the core's north-east
utilisation, floorplan     52.0% (core less keep-out), 46.8% (whole)
utilisation, placed        56.7% (core less keep-out)
=========================  ==========================================

The pass
--------

The flow of commit ``979e147`` ran from synthesis to the GDS in the build
folder ``build/pass4``, at 4 threads for placement and 8 after it: FIFO A at
the north edge, placement by data flow with timing drive, scan enable and
test_mode repaired during placement, the tree with its shift session and
sink balancing, global route without antenna repair, detailed route, the ECO
stage in its measuring mode (``ECO_SKIP=1``) and the finishing stage with the
project's fill.

=======================  =================  =====================================
stage                    time               result
=======================  =================  =====================================
placement                229 s              setup -0.001 ns (ideal clocks)
clock tree (4 sessions)  about 10 min       setup +0.195, hold +0.156 / +0.044 ns
global route and repair  903 s              -1.605 ns before, -0.135 ns after
detailed route           2,852 s            0 violations; 144 antenna nets,
                                            two rounds of repair, 0 left
ECO (measure only)       41 s               +0.328 ns setup, +0.021 / +0.024 ns
                                            hold, flow's nominal extraction
finishing                about 8 min        GDS of one top cell, 96.7 MB
=======================  =================  =====================================

The tree's late end rose to 3.9 ns at placement on this run and its check
read 3.811 ns of insertion (runs/tree_repair.rst), but on the routed layout
with sign-off's parasitics the latest core_clk sink arrives at 3.402 ns.

.. image:: img/routed.png
   :width: 420

Sign-off
--------

``signoff run signoff/pontedera.toml -D layout=build/pass4 -j 8``:

=============  ========  ===============================================================
check          verdict   worst item
=============  ========  ===============================================================
design, bench  pass      18 of 18 bench items
structure      pass      the lockup latch listed
crossings      pass      14 of 14, every crossing listed with its scheme
size, equiv    pass      final netlist proved equal to the synthesised one
rtl            pass      final netlist matches the RTL
placement      pass
macros, grid   pass
routing        pass      port pins on the bond pads' Metal5
antenna        pass
coverage       pass
power          pass      91.5 mW on the sustained workload's window
ir             pass      VDD 0.71%, VSS 0.63% (limit 3%), at 76.5 mW on the core rails
lvs            pass      22 of 22 items
mutants        pass      27 of 30, 19 of 20
goals          pass      die area 6,002,500 um2, bench figures
sdc            pass      also exceptions, constrained, corners and parasitics
slack          fail      setup -0.111 ns (func, slow), 4 endpoints; shift hold -0.359 ns
electrical     fail      10 slew and 16 capacitance pins on repair buffers
clocks         fail      one clock pin at 268 ps (typical); SPI port skew 1.225 ns (shift)
gatesim        fail      final netlist, every run from the second random start (a
                         testbench fault; 24 of 24 after the fix, see below)
drc            fail      15 density windows over the SRAM column (see below)
record         error     runs/signoff.csv had no row: the run was made without --record
=============  ========  ===============================================================

Timing misses::

    setup/func/slow    -0.111 ns, u_link_a_reorder.read_slot to u_merge.frontier[3]; 4 of 9880 endpoints
    hold/shift/slow    -0.359 ns, scan_in[3] to u_link_b_receiver.activity/SCD; 1 endpoint
    hold/shift/typ     -0.224 ns, the same path
    hold/shift/fast    -0.155 ns, the same path and one more

The run ended::

    SIGNOFF FAIL pontedera (not signed off): 24 passed; failed: gatesim, drc,
    slack, clocks, electrical, record

The kit's DRC found nothing in the front end, wells, back end or the extra
decks, and left 15 density windows of 800 um under 25%: ``M2Fil.h`` 5,
``M3Fil.h`` 3, ``M4Fil.h`` 2 and ``M5Fil.h`` 5, all in the column of windows
at x = 800 um, over the SRAMs, where no fill may go into the macros. The
1,062 ``Pad.fR`` markers where a bond pad meets its I/O cell lie inside the
kit's cells and are not counted. The DRC took an hour of the run.

Hold in func is met at every corner, and recovery and removal in both
modes. The setup path is the new read slot of R2-01, which drives 60 pins
(runs/merge_loop.rst), into the frontier compare. The shift hold miss is the
first flop of chain 3: the shift session put its delay cells in on placement
parasitics with 0.1 ns of margin, and routing took more than that.

The gate-level failure came from the testbench: from the second random
start, ``dec_valid`` was high at the first ``dec_clk`` edge, before the
power-up reset, and the decision receiver reported "dec_valid fell after 1
words" at 15 ns. The receiver now ignores the pins until the power-up reset
has been asserted. All twelve runs pass on the RTL with that change, and
``signoff run signoff/pontedera.toml -D layout=build/pass4 --only gatesim``
then passed 24 of 24 items on this layout's netlists.

The project's own checks on this layout, with sign-off's parasitics:

======================================  ==========================================  =======
check                                   result                                      verdict
======================================  ==========================================  =======
clock tree, func and shift, slow        core_clk 2.793 to 3.402 ns, skew 0.608 ns   fail
clock tree, fast                        core_clk 1.277 to 1.528 ns, skew 0.251 ns   pass
link trees                              skew 0.058 and 0.031 ns                     pass
decision window, slow                   D - E from -8.023 to -5.651 ns              pass
decision window, fast                   D - E from -6.331 to -5.101 ns              pass
recovery and removal                    every check timed is met, 0.124 ns worst    pass
TopMetal2 spacing                       0 places                                    pass
utilisation                             51.99%                                      pass
four-state run                          every output known after reset              pass
scan shift                              all four chains                             pass
restart on the final netlist            pass (zero-delay cells)                     pass
pin order                               88 pads as listed                           pass
======================================  ==========================================  =======

runs/recovery_removal.rst and runs/pin_order.csv were written by these checks.
