Clock tree: hold by class, reset-leg removal and sink balancing
===============================================================

After the tree of runs/cts.rst, hold was -0.364 ns (slow) and -0.428 ns
(fast) after 496 hold cells, removal in shift was -0.692 and -0.473 ns, and
core_clk skew was 0.574 ns against 0.6 ns. We sorted every hold and removal
check under 0.1 ns of slack by class, in one OpenROAD session per mode and
corner on that clock-tree database (placement parasitics), before changing
anything.

Hold and removal by class
-------------------------

Each cell gives the number of negative checks and the worst slack in ns.

==========================================  ============  ============  ============  ============
class                                       func slow     func fast     shift slow    shift fast
==========================================  ============  ============  ============  ============
scan_in to the first SCD of a chain         1, -0.364     1, -0.428     3, -1.393     3, -0.799
link data and frame to capture registers    0             0             34, -1.289    34, -0.842
spi_mosi to the MOSI shift register         0             0             3, -0.985     3, -0.533
registers across trees (link, SPI, core)    0             0             109, -0.590   110, -0.466
SRAM inputs                                 0             0             0             0
core_rst_n to reset pins (removal)          0             0             6, -0.692     11, -0.473
==========================================  ============  ============  ============  ============

In func only one class is left: ``scan_in`` is held still there but still
timed against the first SCD pin of chain 0, with a minimum input delay of 0
and 3 ns of clock insertion. The resizer stopped on it at -0.423 ns
(RSZ-0064). Every other class belongs to shift, which the flow had never
loaded. There every domain runs on core_clk, so the tester's inputs, the
crossings between the link, SPI and core trees, and the chip reset through
the bypass are all timed against the 3 ns tree.

Fixes
-----

The clock-tree stage now runs four sessions: the tree, setup and hold repair
in func, a shift session, and a func report. The shift session puts a
``sg13g2_dlygate4sd3_1`` in front of the first gate on the ``core_rst_n``
leg of every reset pin whose removal misses, round by round, until removal
has 0.1 ns at both corners. Recovery has over 20 ns to spare in shift, and in
func ``core_rst_n`` is bounded only by its 10 ns maximum delay. It then puts
delay cells at the capturing pin of every other shift hold miss. At the
capture pin they slow no path that func times, apart from the crossings'
10 ns bounds and the inputs' setup, which keep over 1 ns. A first version
let the resizer repair shift hold, and it put a hold cell on the output of a
register-file flop that also drives a func-critical path: func setup fell to
-0.642 ns. The delay cells at the capture pins avoid that.

The tree step also balances core_clk now. The tree builder had left 594
flops on its inner buffers and hung some leaves far from their parents (one
leaf input arrived 0.37 ns after its parent's output, 1 mm away), so that
most sinks arrived at 2.9 to 3.0 ns and about 400 in the south-east at 3.3
to 3.5 ns. Every clock net whose sinks all arrive more than 0.3 ns ahead of
the tree's 99th percentile gets a ``sg13g2_buf_4`` in front of its sinks,
and the rounds repeat on fresh timing (749, 638, 85 and 2 nets).

Results
-------

Clock-tree runs on the merge-fanout RTL with FIFO A at the north edge
(placement parasitics; skew and insertion from the project's clock-tree
check):

======================================  ================  ================
figure                                  before balancing  with balancing
======================================  ================  ================
setup WNS, func slow (ns)               +0.123            +0.123
hold WNS, func slow / fast (ns)         +0.105 / +0.090   +0.102 / +0.092
hold WNS, shift slow / fast (ns)        +0.106 / +0.100   +0.103 / +0.100
reset-leg delay cells                   67                67
shift hold delay cells                  347               373
core_clk skew, slow / fast (ns)         0.704 / 0.568     0.310 / 0.397
core_clk latest insertion, slow (ns)    3.357             3.365
======================================  ================  ================

The first column is the stage as committed before the balancing step
(``make cts`` in the main build folder); the second is the same placed
database through the new tree step in a build folder of its own. The
insertion delay has 0.135 ns left below the 3.5 ns limit at the slow corner,
set by the link B monitor's registers in the south-east, which the balancing
does not speed up.

Not checked here: any of this on routed parasitics, and the shift-mode
recovery of the SPI falling-edge registers, which the project's recovery and
removal check reads on the routed layout.

Insertion delay on the frozen RTL
---------------------------------

The same tree step on the frozen RTL's placement (the scan enable now
buffered during placement) gave a late tail at 3.9 ns, and the balancing
step, which only delays early sinks, then added 3,878 buffers. The project's
clock-tree check on that clock-tree database read skew 0.397 ns but insertion
3.811 ns at the slow corner, over the 3.5 ns limit, set by the link B
monitor's registers in the south-east. The tree has repeaters every 150 um
(``-distance_between_buffers``), so each branch level carries two or three
extra ``sg13g2_buf_16`` stages of about 0.13 ns. A trial of the tree step at
300 um on the same placement, in a build folder of its own:

==========================================  ==============  ==============
figure (placement parasitics)               150 um          300 um
==========================================  ==============  ==============
late end of the tree, slow (99th pct.)      3.916 ns        3.345 ns
core_clk insertion, latest, slow            3.811 ns        3.275 ns
core_clk skew, slow / fast                  0.397 / 0.554   0.375 / 0.559
balancing buffers                           3,878           3,586
==========================================  ==============  ==============

The routed pass of the frozen RTL (runs/frozen_pass.rst) still uses 150 um;
the change and a balancing step that delays whole subtrees, not leaf nets
one buffer at a time, are for the next pass.
