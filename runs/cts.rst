Clock tree on the current RTL
=============================

This run takes the RTL of commit ``37a6e32`` (the register-file change and the
scan_in budget included) through ``make cts`` at 4 threads, in a build folder of
its own: synthesis (30,930 cells, 456,708 um2), floorplan (utilisation 50.9%
over the core less the keep-out, pad-limited die), scan, grid, placement, the
clock trees and timing repair at both corners.

Placement
---------

Setup at the slow corner with ideal clocks::

    worst slack max -0.462
    tns max -4.074

This is within the specification's 5% of the period (-0.5 ns). The worst paths
are the same groups as in the second placement run (runs/place.rst): the
reorder buffer's ``earliest`` bound, the sorter's site counters and the
decision outputs against an ideal ``dec_clk``.

After the clock tree
--------------------

From the stage report (``reports/cts.rpt``)::

    slow  setup WNS  -0.002  TNS    -0.002   hold WNS  -0.364  TNS    -0.364
    fast  setup WNS   2.296  TNS     0.000   hold WNS  -0.428  TNS    -0.428
    hold cells 496

The project's own checks on the same database, with placement parasitics:

=====================================  ==================  ==================  =======
item                                   slow                fast                limit
=====================================  ==================  ==================  =======
core_clk insertion / skew (ns)         3.184 / 0.574       1.739 / 0.428       3.5 / 0.6
link_a_clk insertion / skew (ns)       1.479 / 0.052       0.683 / 0.043       3.5 / 0.5
link_b_clk insertion / skew (ns)       1.713 / 0.191       0.880 / 0.178       3.5 / 0.5
decision port D - E (ns)               -7.986 to -5.186    -6.460 to -4.835    -8.95 to -4.3
recovery, func (worst, ns)             0.207               2.296               0
removal, func (worst, ns)              0.712               0.158               0
removal, shift (worst, ns)             -0.692 (6 flops)    -0.473 (11 flops)   0
=====================================  ==================  ==================  =======

The earlier clock-tree database (RTL before the register-file change) read
0.631 ns of core_clk skew; this tree meets 0.6 ns. Shift-mode removal still
misses on the core reset synchroniser's first stage and a few SPI flops, whose
reset comes straight from ``core_rst_n`` through the bypass while the tester
may move the pin up to 16 ns into the 40 ns cycle. Hold is not yet clean at
either corner (-0.36 and -0.43 ns after 496 hold cells). 59 removal checks in
func are untimed (flops whose reset the func case analysis holds); they are
listed in the check's table.

Not done in this run: global and detailed routing, extraction, the GDS and the
whole sign-off run.
