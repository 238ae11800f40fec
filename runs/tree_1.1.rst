Release 1.1 clock tree: plan and tree-stage runs
================================================

Release 1.0's core_clk tree was the tree builder's own, buffered every 150 um
with ``sg13g2_buf_16`` from the north pad, and then balanced by 3,878
``sg13g2_buf_4`` cells put in front of early leaf nets one at a time. Those
two kinds of cell drew 36.6 mW of the 39.2 mW of clock power
(runs/baseline_1.0.rst). The tree for release 1.1 is designed: a trunk from
the pad to a hub and one tap per group of sinks, a local tree under each tap,
cells sized to their loads, and balance set once per subtree.

Plan
----

The groups were taken from release 1.0's placed database first, by unit, and
then every sink joined the nearest group centre (flow/scripts/cts.tcl, tree
step). The sink arrivals by unit on the 1.0 layout are in
runs/baseline_1.0.rst. The plan as built on the placed database of the 1.1
RTL (the first ``make signoff`` pass, cts.odb):

.. image:: img/tree_1.1_plan.png
   :width: 600

Red is the trunk, lime the taps with their free roots and gate drivers, cyan
the free subtrees, magenta the gated subtrees, orange the balancing buffers
and blue the link and SPI trees (flow/scripts/clock_picture.tcl).

The trunk leaves the pad at mid-north, runs down the middle of the core west
of the keep-out to the hub and out to the taps, every segment an
``sg13g2_buf_16`` driving at most 300 um on the trunk rule (double width and
spacing on Metal4 and Metal5). The hub is the point that gives the shortest
run from the pad to the farthest tap. Branches differ in length, so the taps
are matched by delay. An H-tree would have ended its equal branches over the
histogram banks and the keep-out, while the registers sit in the west half
and along the south and east edges.

Tree-stage runs
---------------

Each line is one run of the tree step on a placed database, judged with the
slow corner's Liberty on placement parasitics (func, no derate), from each
tap's sinks, the board driver's delay at the pad included. Runs A to E ran on
release 1.0's placed database, F and G on the 1.1 RTL's in a trial build
(62 clock gates), and G and H again inside the two ``make signoff`` passes
of runs/pass_1.1.rst, which gave the same figures. Run H is the tree of
the first sign-off (the third pass); the release tree is run R of the fourth
pass, below.

====  ==========================================  ==============  ======  =========  ===========
run   change                                      sinks (ns)      spread  balancing  tree cells
====  ==========================================  ==============  ======  =========  ===========
A     six groups by unit name, all ``buf_8``      3.632 - 4.350   0.718   60         ``buf_8``
B     eight groups by position, taps off SRAMs    2.698 - 2.998   0.300   20         1,091 ``buf_8``
C     sizes to 0.12 ns of load slew, per cell     2.944 - 3.411   0.467   24         mostly ``buf_2``
D     sizes set level by level                    2.804 - 3.319   0.515   29         see below
E     leaf buffers for registers on inner nets    2.909 - 3.315   0.406   29         1,111
F     1.1 RTL, gates at subtree heads             3.138 - 3.478   0.340   65         1,239
G     mux test inputs at the branch ends          3.040 - 3.425   0.385   58         1,239
H     G with the SPI inverter's tree and splits   3.040 - 3.425   0.385   58         1,241
====  ==========================================  ==============  ======  =========  ===========

Run A put registers of one unit that placement had scattered under one tap
(the sorter's ``hist_bin`` registers sat beside the accumulator, 560 um from
the sorter tap) and placed a tap centre on the histogram bank, which the
legaliser moved 370 um. Its balancing buffers were estimated at 0.07 ns and
gave 0.105 ns, so every round overshot and the next chased it. Run B grouped
by position, moved taps off the SRAMs and learned the buffer delay from each
round.

Run C showed that a cell swap drops the estimated wires of its nets until the
next estimate, so the per-cell slew read low and most cells came out
``buf_2`` with up to 0.25 ns of load slew. Run D sizes a whole level between
estimates. Its spread came from the builder hanging some registers on inner
nets a level above the leaves (``u_link_b_reorder.entry[7][0]`` on a level-4
net arrived 0.3 ns before its neighbours), which run E gives a leaf buffer.
Sizes in run E: 542 ``buf_2``, 436 ``buf_4``, 67 ``buf_8`` and 66 ``buf_16``,
against release 1.0's 1,040 ``buf_16``.

With the gates of the 1.1 RTL (run F), each gate hangs at the head of its
subtree on a gate driver below its group's tap, and the balance runs at three
levels: gates under one driver, subtrees under one tap, taps.

Shift hold on ``spi_mosi``
--------------------------

In shift the SPI registers take core_clk through the SPI clock mux. Hung on
a core leaf (run F), they arrived 3.37 ns after the pad edge (slow corner),
so ``spi_mosi``, which the tester changes right at the edge, needed more
delay than its func budget of about 4 ns allowed: three pins were left and
shift hold read -0.188 ns (slow) and -0.109 ns (fast) after the tree. With
the mux test inputs on the tap, -0.043 ns (fast) remained. The test inputs
now hang on the trunk at the branch end, ahead of the tap and its balancing
chain (run G).

Run H lists the SPI clock inverter's output as a tree root and splits any
tree net over 8 loads (runs/pass_1.1.rst, first pass). In run H the tree
builder's cells are 829 ``sg13g2_buf_2``, 290 ``buf_4``, 98 ``buf_8`` and 24
``buf_16``, with 24 trunk buffers, 8 taps, 11 inner leaf buffers, 2 split
buffers and 58 balancing buffers. The own clock-tree check on the first
pass's tree stage read core_clk 2.887 to 3.256 ns (skew 0.369 ns) at the slow
corner and 1.314 to 1.567 ns (0.254 ns) at the fast one, on placement
parasitics and from the pad pin. After the tree the func hold cells at
capture pins were 390 with one more from the resizer, and the shift session
put 290 hold cells and 79 reset-pin cells, none left for want of func budget
(shift hold 0.118 ns slow, 0.100 ns fast).

Fourth pass: a shorter trunk and a midrange balance
---------------------------------------------------

The third pass's routed tree read 2.770 to 3.205 ns at the slow corner
(runs/pass_1.1.rst). On the latest sink's clock path the trunk took seven
``sg13g2_buf_16`` stages of about 0.15 ns each, and the extraction showed
that a 300 um trunk segment's wire took only 10 ps of that. The tree stage
had balanced the trunk on the kit's clock wire estimate (2.49 ohm/um and
0.145 fF/um), which read that wire at twice the extraction. Net by net on the
third pass's final database, slow corner, mean per class of clock net:

==============  =====  ======================  ======================  ======================
net class       nets   stage delay (ns)        wire delay (ps)         slew at loads (ns)
                       SPEF / kit / 0.7, 0.16  SPEF / kit / 0.7, 0.16  SPEF / kit / 0.7, 0.16
==============  =====  ======================  ======================  ======================
trunk           24     0.137 / 0.139 / 0.137   9.5 / 19.2 / 6.4        0.048 / 0.055 / 0.046
taps            8      0.159 / 0.156 / 0.160   13.3 / 25.6 / 8.8       0.056 / 0.068 / 0.053
inner tree      1,091  0.180 / 0.176 / 0.179   2.7 / 3.0 / 1.6         0.087 / 0.085 / 0.086
leaves          308    0.200 / 0.194 / 0.196   1.9 / 0.8 / 0.8         0.086 / 0.085 / 0.085
clock gates     62     0.192 / 0.192 / 0.190   0.8 / 0.3 / 0.1         0.078 / 0.079 / 0.080
==============  =====  ======================  ======================  ======================

The tree step now builds and balances on 0.7 ohm/um and 0.16 fF/um for
clock nets, and a trunk segment may run 600 um. Runs I to S ran the tree step
on the third pass's placed database, and each was read below the taps on
placement parasitics with the kit's estimate and with the new one (the
arrival at every register and SRAM clock pin, func, slow Liberty, from the
pad port, which on the third pass's routed layout read 0.16 ns above the
own check's figures):

====  ==================================================  ===============  ===============  =========  =====
run   change                                              kit estimate     new estimate     balancing  trunk
====  ==================================================  ===============  ===============  =========  =====
I     run H again (the third pass's tree)                 3.115 - 3.481    2.969 - 3.373    70         24
J     builder's ``buf_8`` kept, midrange balance          3.558 - 3.747    3.435 - 3.715    186        24
K     J with 600 um segments on the new estimate          3.389 - 3.676    3.316 - 3.530    172        15
L     K with leaves sized to slew                         3.347 - 3.594    3.241 - 3.467    163        15
M     run H's sizes, 600 um, new estimate, midrange       2.645 - 2.938    2.499 - 2.851    77         15
N     M with the mean balance of run H                    2.337 - 2.897    2.299 - 2.709    39         15
O     M with 900 um segments                              2.611 - 2.990    2.428 - 2.822    94         11
P     run H with the midrange balance only                2.911 - 3.266    2.771 - 3.183    99         24
Q     M with the link reset synchronisers moved           2.603 - 2.978    2.504 - 2.788    77         15
R     Q with tree cells sized to 0.10 ns of slew          2.605 - 2.959    2.514 - 2.778    74         15
S     R with a size trim of the link trees' halves        same as R        same as R        74         15
T     R with a balance of the link trees' subtrees        same as R        same as R        74         15
====  ==================================================  ===============  ===============  =========  =====

Keeping the builder's ``buf_8`` everywhere (J to L) made the tree later,
because each level then drives eight ``buf_8`` inputs, and its midrange
balance chased its own overshoot: with a target taken again every round, a
head rounded half a buffer past it moved the target for the rest. The
target is now fixed at each level's first round. The mean balance (N) left
the east tap's gated subtree 0.3 ns wide on one side of the others. Longer
segments than 600 um (O) added wire and balancing again.

Run R is the fourth pass's tree (commit ``1cfd99d``). Its 1,266 tree cells are
428 ``sg13g2_buf_2``, 654 ``buf_4``, 155 ``buf_8`` and 29 ``buf_16``, with 15
trunk buffers and 74 balancing buffers. Its taps lie within 0.10 ns of each
other by midrange on the new estimate. The first round took a buffer's delay
as 0.123 ns, learned on the subtrees, and the buffers ahead of the taps gave
0.140 ns, so three taps went up to 0.1 ns past their target, and an overshoot
is not taken back. The widest subtree is the east tap's gated one (0.23 ns). The link A reset synchroniser, which placement had put
700 um from the link's other registers toward the chip reset, now sits beside
them, and link A's spread on the tree stage is 0.09 ns with the FIFO's SRAM
clock pin the latest. The trim of run S, a smaller cell on the earlier half
of each link tree, found no size that narrowed either tree, and it is not in
the flow. Run T matched the midranges of each link tree's subtrees three
levels below its mux by ``sg13g2_buf_1`` chains, as the core tree's taps
are matched. Those subtrees lay within 0.08 ns of each other, less than one
buffer's 0.12 ns, so the chains overshot: link A read 1.431 to 1.548 ns on
the kit's estimate against run R's 1.396 to 1.516 ns, the same spread
later, and it is not in the flow either (two levels below the mux, nothing
was far enough apart to take a buffer). The dangling buffer of review line R3-14 is gone: the tree step
removes ``wire21518``, the net repair's buffer in front of the ``dec_clk``
inverter, after the retap.

At global route (the fourth pass's ``grt.odb``, parasitics from the global
route, the same reading as the table) the sinks arrive 2.673 to 3.057 ns
(0.384 ns). The third pass's global route read 3.163 to 3.620 ns (0.457 ns)
in the same way, and its routed release layout 2.909 to 3.366 ns on
sign-off's extraction, so both ends came in 0.25 ns earlier after routing
and the ECO, with the same spread. The global route's slack was -0.820 ns
(TNS -13.20 ns) before repair and -0.086 ns (TNS -0.16 ns) after, against
the third pass's -1.374 ns (TNS -40.22 ns) and -0.097 ns (TNS -0.29 ns).
