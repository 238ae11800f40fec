==============================
Pontedera-TTP specification
==============================

Design
======

Pontedera-TTP is a time-tag processor for trapped-ion readout, and it is the
whole die. Two SNSPD front-end chips, each covering 128 pixels, stream 32-bit
time tags to us over two source-synchronous links. We correct each tag's
timestamp with a per-pixel skew offset, restore time order per link, merge both
links into one stream of up to 100 Mtag/s, group each excitation shot's photons
onto 64 qubit sites, and send one bright or dark decision per site to the
experiment controller. Arrival histograms, per-link tag counters and all
configuration are reached over SPI. The core runs at 100 MHz on IHP SG13G2.

The ports, protocols and registers are given in the interface document.

Tags
----

A tag has three fields.

=======  =========  ===========================================================
Bits     Field      Meaning
=======  =========  ===========================================================
[31:25]  pixel      Pixel ID within its front end, 0 to 127
[24]     marker     1 for a tag of the excitation-pulse channel, 0 for a photon
[23:0]   timestamp  Raw time, 10 ps per LSB, modulo 2^24 (wraps every 167.77
                    us)
=======  =========  ===========================================================

One core cycle is 1000 LSB. Both front ends share one time base and carry the
pulse channel, and each sends its tags in non-decreasing raw order.

All time comparisons are modulo 2^24. We write a ≤ b when
(b − a) mod 2^24 < 2^23, and a < b when a ≤ b and a ≠ b. This is valid while
the times compared lie within 2^23 LSB (83.9 us) of each other, which the
rules below keep true by letting stored times expire after 4096 core cycles.

Data flow
---------

Each link has its own copy of the first four stages (suffix ``_a`` and ``_b``).

1. ``link_receiver`` runs on the link clock. It registers ``frame`` and
   ``data`` at the pads, pairs the two beats, and holds the finished tag in a
   staged register. A tag is *received* when its second beat is captured. On
   the next link edge the staged tag is written to the FIFO, or dropped and
   counted if the link is held or the FIFO is full.
2. ``link_fifo`` is a two-port 512x32 SRAM, written on the link clock and read
   on the core clock, with Gray pointers crossing through two-register
   synchronisers.
3. ``tag_corrector`` reads the pixel map word at ``{page, pixel}``, adds the
   signed skew offset and drops photons of disabled pixels.
4. ``reorder_buffer`` is an insertion-sorted register array of
   ``REORDER_DEPTH`` entries that releases tags in corrected order once the
   link's horizon has passed them. Its output stage judges the window of each
   photon against the last marker of the same link.
5. ``tag_merge`` pops at most one head per core cycle, the earlier of the two,
   once the other link can no longer deliver an earlier tag, and drops late
   heads.
6. ``coincidence_sorter`` opens a shot at each marker of the marker link and
   counts in-window photons per site.
7. ``accumulator`` compares the 64 site counts with their thresholds when a
   shot closes and updates the arrival histograms for every counted photon.
8. ``decision_port`` sends the 64 decisions as eight 8-bit words on a
   forwarded clock.

Beside the data path, ``link_monitor`` watches each link clock and holds the
link while it is stopped, ``spi_target`` and ``register_file`` carry the
configuration, and the two correctors share a page-swap latch.

Corrected time
--------------

The map word gives the site, a signed skew offset in LSB and an enable for
each pixel and page. The corrected time is
t = raw + sign_extend(offset) mod 2^24. A photon of a disabled pixel is dropped
by the corrector and counted as rejected. Marker tags take their own pixel's
offset too, and they are never rejected for the enable or the window.

Floorplan
=========

The die is square inside a full IHP pad ring. Utilization is defined over the
core less the keep-out, because the keep-out carries no cells:

  utilization = (A_std + A_macro) / (core area − keep-out area)

The six macros take A_macro = 928,611 um² (two 685.49 x 219.77 um FIFOs, two
416.64 x 118.78 um maps, two 685.49 x 385.37 um histogram banks). The
keep-out is a square of side 0.316 × S at the core's north-east corner, where
S is the core side, so it takes 0.316² = 9.99% of the core and leaves
0.900 × S². A_std is the standard-cell area of the synthesized netlist. We size
the core for 52%:

  S = sqrt((A_std + 928,611 um²) / (0.52 × 0.900))

From the die edge inwards there are a 70 um seal-ring offset, a 70 um bond
pad, a 180 um pad cell and 35 um to the core, 355 um in all, so the die side
is S + 710 um. The pad ring also sets a floor of 2,450 um on the die (see Pad
ring), and when the formula gives less, the die is 2,450 um and the
utilization is reported as it comes out.

The first full synthesis gives 31,242 cells and A_std = 460,210 um², so
S = sqrt(1,388,821 / 0.468) = 1,722.7 um and the die would be 2,432.7 um.
That is below the floor, so the die is pad-limited at 2,450 x 2,450 um.

The release 1.4 netlist has 29,769 cells after buffer removal and
A_std = 450,741 um², which gives S = 1,716.6 um and a die of 2,426.6 um, so
the die stays at the floor and the core is sized for 52%.

============================  ===============================================
Item                          As built (release 1.4)
============================  ===============================================
Die                           2,450.00 x 2,450.00 um
Core                          (366.24, 366.66) to (2,084.16, 2,082.78),
                              1,717.92 x 1,716.12 um
Keep-out                      (1,541.28, 1,538.46) to (2,084.16, 2,082.78),
                              542.88 x 544.32 um
Utilization at the floorplan  52.0% over the core less the keep-out, 46.8%
                              over the whole core
Utilization after placement   57.2% (placed cell area 589,417 um², with the
                              repair buffers and the spare cells), 56.7%
                              without the spares' 13,167 um²
============================  ===============================================

The keep-out side is 0.316 × S rounded up to the site width and the row height.
The floorplan script measures the utilization and must find it between 51.5%
and 52.0% unless the pad ring sets the die, as it does here. The sign-off
command's utilization figure counts the whole core.

Pad ring
--------

Corner cells are 180 x 180 um and start 140 um from the die edge, which leaves
(die side − 640 um) for the pads of one side. Each pad is 80 um wide and two
pads never abut, because every gap must take an I/O filler.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Side
     - Pads
     - Placement
   * - West
     - Link A: 18 signal pads, VDD, VSS, IOVDD, IOVSS
     - ``link_a_clk`` in the middle of its group
   * - South
     - Link B: 18 signal pads, VDD, VSS, IOVDD, IOVSS
     - ``link_b_clk`` in the middle of its group
   * - East
     - SPI group (4), decision group (10), supplies
     - Both groups below the keep-out, ``dec_clk`` in the middle of its group.
       The IOVDD and IOVSS pair serving the decision outputs takes the first
       slots in front of the keep-out, next to the group.
   * - North
     - test group (10), ``core_rst_n`` and ``core_clk``, supplies
     - Clock and reset at the middle, test pads west of them

Every side carries at least one pad of each supply, and supply pads fill the
slots in front of the keep-out on the north and east sides. The west and south
groups need 22 pads. A 2.40 mm die leaves 1,760 um, exactly 22 pads with no
room for a filler, while 2.45 mm leaves 1,810 um. That is the floor of the die.

As built, every side has 22 slots at an 82 um pitch with 3 um at each end, so
each gap between two pads is 2 um and takes a filler. Slots count left to
right on the north and south and bottom to top on the east and west. On the
east side the keep-out starts at y = 1,542.24 um, so the 15 slots below it
hold the 14 SPI and decision pads and one VSS, and 7 supply pads face the
keep-out. Another 7 face it on the north side. The pin order is a committed
table that the pad script reads.

The decision and SPI outputs drive 10 pF and are ``sg13g2_IOPadOut16mA``. The
four scan outputs serve only the tester at 25 MHz and are
``sg13g2_IOPadOut4mA``. Inputs use ``sg13g2_IOPadIn``.

Keep-out
--------

The keep-out holds no cells, no rows and no wiring on Metal1 to Metal5. The
TopMetal1 and TopMetal2 straps continue over it. Rows that reach under it are
cut back to its west edge.

Macros
------

Each pin edge faces its own logic, and every macro keeps its long side
horizontal so its Metal4 supply pins cross the Metal5 straps. Each macro is
the ``u_macro`` cell of its wrapper, found under ``u_core`` as
``u_link_a_fifo.u_store``, ``u_link_a_corrector.u_map``, the same two for
link B, and ``u_accumulator.u_hist_0`` and ``u_hist_1``. The positions below
are the lower-left and upper-right corners in um.

============  ===========  ================================  ===============================
Macro         Orientation  Position                          Pins face
============  ===========  ================================  ===============================
FIFO A        R0           (455.04, 1,284.78) to             down, into the link A band
                           (1,140.53, 1,504.55)
map A         MX           (455.04, 1,045.80) to             up, into the link A band
                           (871.68, 1,164.58)
FIFO B        R0           (455.04, 455.70) to               down, towards the link B pads
                           (1,140.53, 675.47)
map B         R0           (1,259.04, 455.70) to             down, towards the link B pads
                           (1,675.68, 574.48)
hist bank 0   MX           (1,259.04, 622.44) to             up, into the accumulator
                           (1,944.53, 1,007.81)              channel
hist bank 1   R0           (1,259.04, 1,128.54) to           down, into the accumulator
                           (1,944.53, 1,513.91)              channel
============  ===========  ================================  ===============================

Orientations are limited to R0, MX, MY and R180. The link A FIFO and map face
each other across a 120 um band centred on the core's middle row, where the
link A corrector and reorder buffer sit. The link macros leave a 100 um band
along the west and south edges for the receivers. The two histogram banks face
each other across 120.7 um with the accumulator between them. The stack is
891.5 um tall and leaves 150.2 um along the east edge for the decision and SPI
registers and 28.3 um below the keep-out. Between the FIFOs and the histogram
stack a channel of 118.5 um carries the merge and sorter, and the register
file sits in the north-west, above FIFO A.

Soft blockages keep the placer out of channel mouths. The channels also hold
the SRAM hold delay cells (see Sizes and margins).

Power and routing
-----------------

A TopMetal1 and TopMetal2 ring is fed by every VDD and VSS pad. TopMetal1
straps run vertically and TopMetal2 straps horizontally over the core, Metal1
carries the follow-pin rails, and Metal5 straps over each SRAM cross its
Metal4 supply pins. A TopMetal2 shape wider than 5 um keeps 5 um to any
parallel TopMetal2 shape that runs beside it for more than 50 um (TM2.bR),
rings and straps included. Static IR drop must stay within 3% per rail, fed at
the supply pads. The design is flat, so that limit belongs to one level.
Signals route on Metal1 to Metal5.

Post-route repair rounds
------------------------

After detailed routing the flow runs up to three repair rounds. A round
first has the sign-off command extract its input and judge parasitics,
slack, clocks and electrical rules alone; if every item passes, the input is
the result. Otherwise its sessions fix clock leaves and shift hold, slew and
capacitance, and func setup and hold on a fresh global route, and place the
new and resized cells with every other cell held. Its route then changes only
what the repair changed:

- a net is rerouted when its pin set differs from the round's input, when one
  of its cells is new, resized or moved, or when its Metal1 or Metal2 wiring
  crosses a new, resized or moved cell, whose pins that wiring would block;
- every other signal net keeps its wires. During the detailed route it is
  held as special wiring wherever it lies near a rerouted net's guides, so the
  router cannot move it, and afterwards it is a regular net again;
- pin access is found for every pin first, and a global route gives the
  rerouted nets their guides;
- diodes for antenna rules go only on rerouted nets, which are then routed
  again in the same way;
- only router violations that name a rerouted net or a new cell count: the
  router also reports spacing at held clock buffers and non-default-rule
  nets (about 540 on a routed database read in a new session), which it
  cannot change and which sign-off's DRC does not find;
- after the route, every segment of a rerouted net is tested for overlap
  with every held segment on its layer;
- the nets named in a violation that counts, and the held nets that a
  routed segment overlaps, are routed once more with the others held. What
  then remains must be spacing next to a net on the clock tree's
  non-default rule, whose double spacing the router holds beyond the kit's
  rules, and it is listed and left to sign-off's DRC. Anything else, or an
  overlap, makes the round route the whole die again, and its report says
  why.

Each round reports the nets it rerouted, the cells it changed and its time.
A round whose changes reach more than half of the signal nets routes the
whole die again instead, and says so with its counts.

Sizing rounds
-------------

A repair round repairs setup on a global-route estimate, with a margin for
the sign-off command's extraction that is capped at 0.5 ns. An endpoint
that the estimate reads better than the extraction by more than the margin
is never repaired there. Up to two sizing rounds follow the repair rounds
for that case. Each is judged first as a repair round is, and ends the loop
when it passes. Otherwise it times its input on the sign-off command's
extraction with every wire held. It then walks the worst failing setup paths
and tries the next drive strength of each combinational cell on the path,
largest stage delay first. A size is kept only when:

- the path's endpoint gains at least 2 ps;
- the total negative setup slack does not grow;
- hold at either corner stays at or above the smaller of its earlier value
  and 0.05 ns;
- no slew, capacitance or fanout limit is newly broken.

It aims at 0.05 ns of setup slack and keeps at most 300 sizes a round.

The repair rounds repair no removal miss in func, so each sizing round then
repairs removal on the same extraction, with the slow, typical and fast
corners loaded, first in func and then in shift. Every asynchronous set or
reset pin whose removal slack is under 0.1 ns gets a delay cell of its own in
front, so that no other load of its reset net is delayed, round by round. The
cell is the largest of ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1`` and
``sg13g2_buf_2`` whose delay at the slow corner (0.66, 0.40 and 0.15 ns) the
pin's recovery slack in both modes has room for with 0.1 ns to spare. A pin
without that room is left and reported, and the next judgement fails on it.

The sized and added cells are placed with every other cell held, and their
nets are routed as in a repair round's route. A round that changes nothing
ends the loop, and a result that still fails goes on to sign-off, which
reports it.

Spare cells
-----------

Spare cells let a later functional fix change metal only. They come in
groups, and each group holds enough for a small fix in its area:

====================  =====  =================================================================
Cell                  Count  Use
====================  =====  =================================================================
``sg13g2_inv_1``      2      inversion, a buffer pair
``sg13g2_nand2_1``    2      gating, and with the inverters AND and OR
``sg13g2_nor2_1``     2      gating
``sg13g2_and2_1``     1      enable
``sg13g2_or2_1``      1      set, clock stretch
``sg13g2_mux2_1``     1      select, a hold loop
``sg13g2_xor2_1``     1      compare, parity, inversion under control
``sg13g2_buf_2``      1      a repeater or a hold delay
``sg13g2_sdfrbpq_1``  1      a register bit with asynchronous reset, the design's scan flop
``sg13g2_slgcp_1``    1      a clock gate with test enable, as the ``clock_gate`` wrapper uses
====================  =====  =================================================================

That is 194.1 um² of gates. Their 28 inputs are tied low by four
``sg13g2_tielo`` cells of at most seven loads each (29.0 um²), so a group
takes 223.2 um². Every output is left open. The gates carry dont_touch, so
that no repair step resizes, buffers or removes them. The flop does not,
because a dont_touch flop stops the tree builder, and a flop with open
outputs and tied inputs is left alone by every step of the flow.

The spare flop's clock, reset and scan pins are tied low with its other
inputs, as are the clock gate's clock and enables. On a tree, each spare flop
would add about 3 uW at 100 MHz (0.021 pJ of internal energy a cycle from the
typical library, and 2.9 fF of pin capacitance with its share of a leaf
wire), that is 0.15 to 0.2 mW for the groups below, 2 to 3% of the design's
clock power, and the tree builder would grow leaves to reach groups that sit
away from the registers. Tied, they cost no clock power and stay out of the
tree. A later fix that uses one connects its clock pin to a leaf net of its
region's tree that has fewer than eight sinks, or makes the group's buffer a
new leaf behind such a net, and connects its reset pin to its domain's reset.
Not every group has such a leaf close by: worked on release 1.3's routed
tree, 17 of 68 planned groups had none within 100 um, and the farthest was
545 um away, so such a fix states its clock wire and the skew it adds.

Groups are made after global placement, once the scan chains are stitched
and the tie cells split, since the tie repair would give every spare input a
tie cell of its own. The ties are connected and the supply pins joined before
dont_touch is set, because a dont_touch cell's pins can no longer be
connected, so a later fix must clear dont_touch on the cells it rewires.
Detailed placement then makes the groups legal beside the logic. The points
are chosen like this:

- one group for every 200 um of each clock region's extent: the link A and
  link B regions at their pin edges and the SPI logic, each region being the
  box that holds the middle 80% of its flops in x and in y;
- a grid of 220 um pitch over the core for the core region, each point taken
  to the nearest free row site within its own grid cell when it falls on a
  macro, its 10 um halo, the keep-out or a soft blockage at a channel mouth
  (which detailed placement would not clear), and left out when its cell has no
  free row or a region's group stands within 100 um.

On a square grid of pitch p no cell lies more than p from the nearest point
by Manhattan distance, but a point that moves off a macro or a channel mouth
leaves a larger gap, so the pitch was set on the placed layout. With the
groups' points against every placed cell, 200 um gave 67 groups (2.59% of
the standard-cell area, farthest cell 202 um), 220 um 59 groups (2.29%,
241 um), 230 um 50 groups (1.94%) but a cell 388 um away, and 240 um 42
groups with a cell 316 um away in the channel between map B and histogram
bank 0.

No group stands in the keep-out or in an SRAM halo. A group is named
``spare_REGION_NN`` and its cells ``spare_REGION_NN_KIND_K``. The flow's spare
report and the spare check read them back from the routed database. The
bars are the check's: every region has a group, every kind has the group's
count in every group, the farthest distance from any placed standard cell to
the nearest spare of each kind is at most 300 um, and the groups take 1.5 to
2.5% of the standard-cell area.

Clocking
========

==============  ========================  =====================  ============  ==============================
Clock           Source                    Functional             Shift         Drives
==============  ========================  =====================  ============  ==============================
``core_clk``    pad, north middle         10 ns                  40 ns         all core logic and SRAM core
                                                                               ports
``link_a_clk``  front end A, west pad     10 ns, may stop        ``core_clk``  capture registers, receiver,
                                                                               FIFO A write port
``link_b_clk``  front end B, south pad    10 ns, may stop        ``core_clk``  as link A, FIFO B write port
``spi_sclk``    host, east pad            40 ns or more, bursts  ``core_clk``  SPI bit counter and shift
                                                                               register
``dec_clk``     ``core_clk``, output pad  10 ns                  not timed     none (forwarded to the
                                                                               controller)
==============  ========================  =====================  ============  ==============================

The link clocks are asynchronous to the core and to each other. Every crossing
goes through a ``bit_sync``, a Gray pointer, or the SPI toggle handshake with a
held data register.

Modes
-----

There are two modes. In ``func`` the case analysis sets ``test_mode = 0`` and
``scan_en = 0``. In ``shift`` it sets ``test_mode = 1`` and ``scan_en = 1``,
each ``clock_mux`` puts the link and SPI domains on ``core_clk``, and every
``reset_sync`` passes ``core_rst_n`` straight through (reset bypass), so
recovery and removal are still timed from that pin. Both modes are timed at
the slow corner (1.08 V, 125 C, max RC) and the fast corner (1.32 V, −40 C,
min RC) with 5% OCV and 0.3 ns setup and 50 ps hold uncertainty.

Clock trees
-----------

``core_clk`` has a designed tree. A trunk runs from the pad at mid-north down
to a hub near the middle of the core and out to one tap for each group of
sinks, and under each tap the tree builder grows a local tree whose leaves
drive at most 8 sinks. Insertion from the pad must be at most 3.5 ns and
skew at most 0.6 ns. Release 1.1 aimed at 3.0 ns and 0.4 ns on the routed
layout and reached 2.710 ns and 0.381 ns at the slow corner.

The groups follow where the sinks sit. Eight units seed them: link A read
side (FIFO read port, corrector, monitor), link A reorder buffer, the same
two for link B, merge and sorter, accumulator with the histogram banks,
register file, and the east column (SPI and decision port). Every sink then
joins the group whose centre is nearest, and the centres are taken again, so
a register that placement put beside another unit's logic is clocked with
that logic. A tap that would fall on an SRAM moves 10 um clear of it.

The trunk is a chain of ``sg13g2_buf_16`` cells, one at least every 600 um,
on a non-default rule with double width and spacing on Metal4 and Metal5. On
that rule a segment's wire adds little to the buffer's own delay, so fewer
and longer segments give a shorter trunk: the longest run from the pad has
four stages. The tree step estimates clock wires at 0.7 ohm/um and
0.16 fF/um rather than the kit's 2.49 ohm/um, which matches the extraction
of the trunk and of the tree's other nets. The
hub is the point that gives the shortest run from the pad to the farthest
tap. We use a spine with buffered branches rather than an H-tree because the
registers are not spread evenly: the six SRAMs and the keep-out take most of
the east and north, and an H-tree's equal branches would end over macros
while the link groups sit at the west and south edges. The branches differ
in length, so the taps are matched by delay.

Each tap drives its group's free tree and the group's clock gates. The gates
hang in eights on gate driver buffers below the tap, so every gate heads its
own subtree. The test inputs of the link and SPI clock muxes sit on the trunk
at their group's branch end, ahead of the tap, so that in shift the link and
SPI registers run about a leaf tree earlier than the core registers. That
keeps the shift hold need of ``spi_mosi``, whose func budget is about 4 ns,
within reach of its delay cells. The SRAM clock pins join the nearest register leaf, so they see the
registers' insertion.

The tree builder's cells are sized to their loads: level by level from the
root, each takes the smallest buffer whose loads see at most 0.10 ns of slew
at the slow corner, which keeps the typical corner well inside sign-off's
150 ps at clock pins. A register that the builder leaves on an inner net,
beside buffers, gets a leaf buffer of its own. Balance is then set at three
levels, each by a chain of ``sg13g2_buf_1`` at the head: gates under one
driver to the latest of them, the subtrees under one tap (free root and gate
drivers) to the latest, and every tap to the latest tap. A subtree's arrival
is the midpoint of its earliest and latest sinks, so each subtree's spread is
centred on the others'.

Each link clock has a local tree from its pad through its ``clock_mux`` to
the capture registers, the receiver and FIFO port A, with insertion at most
3.5 ns and skew at most 0.5 ns. Its cells keep the builder's sizes. The
link's reset synchroniser is moved beside the link's other registers before
the tree is built, because placement pulls it toward the chip reset.

Link capture
------------

Data and frame arrive 0.5 to 5.0 ns after the forwarded rising edge at our
pins, so they are stable from 5.0 ns after one edge until 0.5 ns after the
next, a 5.5 ns eye. The next rising edge captures the data. Seen from that
edge the eye runs from −5.0 to +0.5 ns, centred at −2.25 ns. The clock tree
alone would put the capture edge late and break hold at the fast corner, so
the data inputs carry delay. The pin-to-register data delay exceeds the clock
insertion to the capture register by about 2.25 ns, which centres the sampling
point with about 2.75 ns to each side before setup, hold, skew and
uncertainty.

Decision clock
--------------

``dec_clk`` is ``core_clk`` inverted and delayed, tapped at the parent of the
leaves that clock the nine decision output registers. (The registers sit at
nine pads, so one leaf with the tap would exceed the fanout limit of 8.) The
output registers launch on the rising edge of ``core_clk``. The inversion and
the stretch gate below sit in the wrapper ``decision_clock``.

The controller needs data valid from 4.0 ns before to 1.0 ns after the
``dec_clk`` rising edge E at the pins. A word that starts at D stays until
D + 10 ns, so

  −9.0 ns ≤ D − E ≤ −4.0 ns

With the uncertainty the limits become −8.95 ns (hold) and −4.3 ns (setup).
Inversion alone gives about −4.7 ns, and about 1.8 ns of delay after the
inversion moves E later and centres D − E near −6.5 ns, 2.5 ns from each
limit. Board traces for ``dec_clk`` and the data are assumed matched, so the
window at the controller's pins equals the window at ours.

The controller also needs a clean clock at its pin. We take its input as an
LVCMOS 3.3 V receiver (VIH 2.0 V, VIL 0.8 V) and allow a forwarded clock at
100 MHz a high and a low time of at least 4.0 ns each at 50% of the I/O
supply, 40% of the period. The high phase of ``dec_clk`` is the low phase of
``core_clk``, and two things shorten it at the slow corner. The ``core_clk``
input pad rises in 0.13 ns but falls in 0.77 ns, so the phase reaches the
output pad's input 4.37 ns long. The 16 mA output pad then falls sooner than
it rises into 10 pF, partly because it turns at 86% of the 3.0 V supply, and
the pin stays high for only 3.60 ns (36%). Without a change the typical and
fast corners give 41% and 43%.

The wrapper therefore stretches the high phase and leaves E alone. An OR gate
(``u_stretch``, ``sg13g2_or2_2``) drives the pad from the delayed inverted
clock on input A and from a copy of it one ``sg13g2_dlygate4sd3_1``
(``u_stretch_delay``) later on input B. The OR rises with input A, so E keeps
its time, and falls only when input B falls, so the high phase gains the delay
cell. The size follows from the pad. At the slow corner the pin needs at
least 4.66 ns of high phase at the pad's input. The pad narrows the pulse less
as the pin's swing completes, so about 5.3 ns at the input already gives 50%
at the pin, and more would make the low phase the short one. One delay cell
adds about 0.7 ns at the slow corner and 0.3 ns at the fast one, which puts
the pin near 47% at both (about 4.7 ns high and 5.3 ns low), with room for
the 5% on-chip variation on both edges. A second cell would leave the slow
pin high for 5.6 ns and low for 4.4 ns, which that variation brings under
4.0 ns. E itself moves by less than 0.05 ns, slightly earlier, because the OR
drives the pad's input with a sharper edge than the delay cell before it.

The timer sees both OR inputs as paths for both edges. Timed through input B,
E would read a delay cell late, so the constraints disable the arc from B to
the output. The falling edge, which that arc makes, is not used by any timing
check. The pad waveform check times both inputs.

SPI clock
---------

SCLK runs only during an access. MOSI and CS_N are launched by the host on the
falling edge and sampled on the rising edge. MISO is launched on the falling
edge and timed against the host's rising-edge capture, 5.0 ns of output delay
at 25 MHz.

Resets
======

Every reset asserts asynchronously. Releases are synchronous to the clock of
the logic they free, except the SPI reset, whose release is timed as recovery
against the first SCLK rise because a synchroniser on SCLK would swallow the
first two bits of every frame. The core reset leaves its ``reset_sync`` after
two core edges as one net, ``core_rst_n_sync``, which drives the asynchronous
reset of every core register. Placement buffers that net into a tree, and the
tree step puts a delay cell of its own on each leg whose reset pin has less
than 0.1 ns of removal in shift. On the routed layout the sizing rounds do
the same for every asynchronous pin in both modes (Sizing rounds).

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 30 24

   * - Reset
     - Asserted by
     - Minimum length
     - Clears
     - Never clears
   * - Chip
     - ``core_rst_n`` low
     - 40 ns: 4 core cycles and 4 cycles of each running link clock
     - every register, configuration to its reset value, counters, link
       domains, SPI target, page bits, shot and decision state
     - SRAM contents (maps, histograms, FIFO data)
   * - Link hold (A or B)
     - ``link_monitor``: clock detected stopped, or ``LINK_x_RESET`` = 1
     - stop: the clock stays stopped at least 1 us. ``LINK_x_RESET``: 8 core
       cycles, enforced by the monitor
     - FIFO writes of that link, and in the core the link's corrector, reorder
       buffer, horizon (``estimate``, ``hold_count``, active flag), reference
       time, merge input register and last marker. The FIFO is flushed 4
       cycles after the hold starts.
     - maps, thresholds, configuration, histograms, counters, page bits, the
       receiver's frame detector, received and dropped counts, activity
       divider and FIFO write pointer, the other link, ``last_issued``,
       ``closed_end``, the shot state, the page swap's age
   * - Stop pulse (A or B)
     - ``link_monitor`` when it detects a stopped clock (``frame_clear``)
     - 2 core cycles
     - the receiver's flag that its capture registers were loaded since the
       stop, the hold synchroniser (so FIFO writes close at once), and the
       activity divider's low bit, which it presets to 1
     - everything else, the pending first beat included
   * - SPI
     - ``spi_cs_n`` high, or the chip reset
     - 40 ns (one SCLK period of CS_N high)
     - SPI bit counter and shift register, and so MISO
     - request toggle, held address and data registers, every core register

Valid tags in the corrector, reorder buffer and merge input register are
counted as lost in the first cycle of the hold, and the flushed FIFO entries
when the flush happens. A tag staged in the receiver is not cleared by the
hold. It is dropped and counted at the next link edge, so a clock that stops
between capture and write loses nothing uncounted.

The hold reaches the receiver's write decision through a two-register
synchroniser inside the receiver, so that the FIFO, the write pointer and the
drop count all see it change at the same edge. After an SPI link reset,
writes therefore stop 2 to 3 link edges after the hold starts. A tag written
in those edges can miss the flush, which reads the synchronised write pointer.
It is then read after the release and counted normally, as received and then
merged or rejected. At a stop this cannot happen, because the stop pulse
clears the synchroniser directly.

After a chip reset each link starts held, exactly as after a stop, and the
monitor releases it once it has seen the clock run. Tags received before that
are counted as received and lost. The receiver leaves reset on the second link
edge after ``core_rst_n`` rises, so beats on those two edges are not captured,
and a tag whose second beat falls there is neither received nor counted.

Link stop and restart
---------------------

The receiver's activity divider toggles its output every second link edge,
and the monitor sees that output through a ``bit_sync``. No activity edge for
16 core cycles means the clock has stopped. The monitor then asserts the hold
and the stop pulse. Because a front end keeps its clock stopped for at least
1 us, the pulse's release never meets a link edge.

The stop pulse handles the beats on either side of the stop. The first edge
after a restart still sees the beat captured before the stop. If that is a
first beat, it is stale, and because the capture registers are marked as not
loaded since the stop it is dropped as a half tag and never pairs with a
later beat. If a first beat was already pending and the captured beat is its
second, the tag is complete, so it is received and then dropped by the closed
write and counted as lost. The preset of the divider's low bit makes the
first edge after any stop toggle the activity output. Without it, a restart
of one edge followed by another stop would go unseen by the monitor, and a
half tag would stay armed across the second stop.

A link is back in service when one of its tags is merged normally, and this
must happen within 1 us of the first clock edge after a stop, with the front
end sending at full rate from that edge. The release runs in this order once
``LINK_x_RESET`` is 0:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Time
     - Total
   * - First link edge to the activity edge seen in the core
     - 30 ns
     - 30 ns
   * - Activity edges seen for 16 core cycles, hold dropped
     - 180 ns
     - 210 ns
   * - Two link edges through the receiver's hold synchroniser, returned
       through a ``bit_sync``, core side leaves the hold
     - 50 ns
     - 260 ns
   * - Next tag received and through the entry latency to its insert
       into the reorder buffer (see Latency)
     - 170 ns
     - 430 ns
   * - The other link's earlier tags, held back by the idle bound, issued
       first at one a cycle (50 tags), for a tag at ``MIN_OFFSET_x``
     - 500 ns
     - 930 ns

While the restarted link was not active, the other link issued only up to the
restarted link's idle bound, which lies ``LATENCY_BOUND`` cycles behind the
other link's own time (see Merge). The first tags after the restart are
therefore never late, but the other link still holds its tags whose
corrected times lie between that bound and the restarted link's first tag,
and the merge issues those first, one a cycle. That span is
``LATENCY_BOUND`` + L cycles of corrected time, where L is the restarted
tag's offset above its link's ``MIN_OFFSET_x`` in core cycles of 1,000 LSB.
The other link's offsets crowd its corrected times, so the span holds that
link's tags from up to ``LATENCY_BOUND`` + L + S_y cycles of raw time, where
S_y is that link's spread in use, its largest enabled offset less its
``MIN_OFFSET_y``, in the same cycles. The held tags therefore number up to
(``LATENCY_BOUND`` + L + S_y) × rate, with the rate in tags per core cycle.
With equal front-end delays and both links at their least offsets (L and
S_y of 0), the default bound of 100 and 50 Mtag/s, that is 50 tags, the row
above, and the sum leaves 70 ns of the budget. L is at most the restarted
link's own spread, so a restart stays within 1 us while (``LATENCY_BOUND`` +
S_A + S_B) times the other link's rate in tags per core cycle is at most 57
(``LATENCY_BOUND`` ≤ 70 at 50 Mtag/s with both spreads at 220 ns). The
default bound of 100 beside a link at 50 Mtag/s meets this only while
S_A + S_B is at most 14 cycles.

A tag whose corrected time is L later than those of the other link's tags
that arrive with it (an offset above ``MIN_OFFSET_x``, or a shorter front-end
delay) waits L in normal running as well. After a restart it waits about the
larger of L and (``LATENCY_BOUND`` + L + S_y) × rate cycles from its insert.
A higher least offset of the restarted link is not part of L, because the
idle bound takes that link's own least offset and the other link holds back
as much less of its traffic. A lagging link is merged sooner, because fewer
of the other link's held tags are earlier than its first.

Time order
==========

Horizon
-------

Each link keeps an ``estimate`` (24 bits) of the raw time below which no
further tag will arrive, and a ``hold_count`` (16 bits). On each insert into
the reorder buffer of a tag with raw time r, if the link is inactive or
estimate ≤ r, then ``estimate`` takes r and ``hold_count`` takes
``LATENCY_BOUND``. In every other cycle in which a tag waits at the buffer's
input, because the merge holds the link back, ``estimate`` holds and
``hold_count`` takes ``LATENCY_BOUND`` again. In the remaining cycles, if
``hold_count`` > 0 it counts down, and otherwise ``estimate`` advances by
1000 LSB. The choice is made on elapsed cycles only, never by comparing a
stale time. A link's raw times rise in the order its tags arrive, so the tags
queued behind a waiting tag in the corrector and the FIFO are no earlier than
it, and the estimate of a held-back link cannot pass a tag that is still to
be inserted.

The horizon is H = estimate + sign_extend(MIN_OFFSET_x) mod 2^24. While every
enabled offset of the link is at least ``MIN_OFFSET_x`` and the link meets its
latency bound, every later tag of the link has a corrected time of at least H.
The latency bound is the spread of a tag's delay from its timestamp to its
insert, in core cycles, over both links together while the pipeline is empty.

A link is *active* from its first insert after a chip reset or after a hold,
until its next hold.

The head of the reorder buffer is *released* when its time is ≤ H. Released
tags go into a two-slot output queue whose read slot is the merge input
register. A free slot is loaded from the array head in every cycle, so the
merge's pop only moves the read slot and the queue count and never reaches a
data register (at most 13 loads on any net that the pop drives). The head is
released on a flag computed one cycle early against that cycle's H, which can
only delay a release by a cycle because H never moves back.

When the buffer is full and an insert is waiting, the head leaves anyway, so
the link never blocks. It counts as *forced* only when it is later than both
H and the waiting tag's raw time plus sign_extend(``MIN_OFFSET_x``), because
no later tag of the link can be earlier than either. A head at or below the
waiting tag's floor leaves as a normal release before H has caught up with
that tag, which is what lets each entry correct a full 20 ns of spread (see
Reorder depth).

Example (a lone tag on a quiet link). ``LATENCY_BOUND`` is 100 and
``MIN_OFFSET_A`` is −2,000. A tag with raw time 500,000 and offset +15,000
(corrected 515,000) is inserted at cycle c, so estimate = 500,000 and
H = 498,000. ``hold_count`` runs down over cycles c+1 to c+100, and from c+101
the estimate gains 1000 per cycle. H reaches 515,000 after 117 cycles, and the
tag is released then. A lone tag thus waits ``LATENCY_BOUND`` plus its offset
above the least offset, never until the next tag of its link.

Example (a tag still in the corrector). ``MIN_OFFSET_A`` is 0. P (raw 90 ns,
offset +30 ns, corrected 120 ns) is in the buffer and Q (raw 110 ns, offset 0)
is still in the corrector. H is 90 ns, so P waits. Q is inserted, H becomes
110 ns, and Q goes out ahead of P. A horizon taken from tags written to the
FIFO would have released P when R (raw 130 ns) was written, and Q would have
been late.

Merge
-----

The merge needs to know, for each link, a time below which that link can no
longer deliver a head. The horizon alone is not enough, because a tag can
already be at or below its link's horizon and still be on its way from the
buffer to the merge input register. Each link therefore publishes its
``earliest`` bound, the smallest of every tag it holds behind its merge input
register (the buffer array and the second entry of its output queue) and a
floor. The floor is H, or the waiting tag's raw time plus the least offset
when a tag waits to be inserted and that is higher. The bound is registered,
so the merge sees it one cycle old. That is safe because the floor never
moves back and no new tag is earlier than it.

A link that is not active can still send, and its bound then says nothing
about its next tag. For that link the merge uses an *idle bound* taken from
the other link's *reference time* R. R takes the raw time of its link's first
insert after a chip reset or a hold, advances by 999 LSB a core cycle, and is
never behind the link's estimate. The idle bound of link y is

  I_y = R_x + sign_extend(``MIN_OFFSET_y``) − ``LATENCY_BOUND`` × 1000  (mod 2^24)

The host sets ``LATENCY_BOUND`` to at least the spread, over both links
together, of a tag's delay from its timestamp to its insert (see the
integration notes, Front-end rules). Link y's next tag then has a raw time of
at least R_x − ``LATENCY_BOUND`` × 1000 and a corrected time of at least I_y,
so no tag that x issues up to I_y can make it late. R advances by 999 rather
than 1000 LSB so that it never runs ahead of the front ends' time base while
the core clock is within 0.1% of it. It follows the clock rather than the
estimate because the estimate falls behind while a backlog drains, and a
bound taken from it would let each hold add to the backlog. The idle bound is
registered, and so one cycle old, which only lowers it. The amount added to R
comes from configuration through two more registers, which is safe because
that configuration changes only while the links are held.

A link is *settled* when it is active in this cycle and was active in the
previous one. In the cycle in which a link turns active, its ``earliest``
bound still comes from its inactive state, so its idle bound holds for that
cycle too. A head in a merge input register is *eligible* when any of these
holds:

* it is forced,
* the other link is settled and the head is ≤ that link's ``earliest``,
* the other link is settled, its head is valid and not forced, and this head
  is ≤ that head,
* the other link is not settled and the head is ≤ that link's idle bound.

The third rule takes the other link's unforced head as a bound beside its
``earliest`` bound. Every tag that link still sends to the merge comes after
its head in its output queue, so one earlier than the head is late whenever
it comes. While both front ends meet the latency bound, a settled link's
``earliest`` bound is never below its own unforced head and the rule adds
nothing. A front end that breaks the bound can put a tag into its buffer
after that link's head has left the array, and below that head (see
Lateness). ``earliest`` then reports that tag, and when the other link's
head lay between the two and its own bound below the first head, neither
head would be eligible again. A forced head is eligible itself, so no such
wait forms on it, and it bounds nothing, which keeps the forced release
below as it is.

In each cycle the merge pops at most one head, the earlier eligible one. Equal
times go round-robin, with a pointer that moves past the link of every grant,
so neither link starves. A popped head is either *issued* to the sorter and
counted as merged on its link, or *late*, dropped and counted as lost.

A forced head is eligible whatever the other link holds, because the full
buffer would otherwise wait for a horizon that cannot move while its
corrector is stalled. The earlier heads it overtakes become late.

While a link is held, the other link's tags wait ``LATENCY_BOUND`` cycles, plus
their offset above the held link's least offset, before they are issued. They
are delayed, not lost (see FIFO depth).

Example (a tag on its way to the merge). Link B's buffer holds a tag at 5,000
and H_B has just passed it at 5,200, so the tag will reach B's merge input
register in the next cycle. Link A's head is at 5,100. Against H_B alone it
would be eligible and issued, and B's tag would then be late. With B's
``earliest`` bound at 5,000, A's head waits one cycle, B's tag is issued
first, and A's follows. A unit run counted 523 and 457 late tags
per link with the horizon-only rule, and none with the bound.

Example (a lagging link after a hold). ``LATENCY_BOUND`` is 100 and both least
offsets are 0. Link B's front-end delay is 1.1 us and link A's is 0.3 us, so
B's tags arrive 0.8 us behind A's. B has just been released from a hold, and
A's reference time is 5,000,000, so A issues heads only up to
I_B = 4,900,000. B's first tag arrives with a raw time of about 4,920,000 and
is issued normally, after the A tags below it. Had A issued up to its own
horizon of about 5,000,000, B's first 0.8 us of tags would have been late.

Example (forced release). Twenty photons of link B arrive within 5 ns with
offsets spread over 300 ns, and buffer B fills. Its head is at 12,000, while
H_B is 10,000 and the waiting tag's raw time plus the least offset is 10,400,
so the head is forced and issued. Link A's head at 11,000 is not yet eligible
because B's bound is 10,400. When that bound passes 11,000, A's head is
popped, found earlier than ``last_issued`` (12,000), and counted as lost.

Lateness
--------

A popped head is late when its time is earlier than ``last_issued`` while that
is valid, or earlier than ``closed_end`` while that is valid. ``last_issued``
is the time of the last issued tag. ``closed_end`` is set when the sorter
closes a shot (see Shots). A head equal to either is not late. The frontier
is never used for lateness.

A tag that enters a reorder buffer below a head that has already left that
buffer's array, for the output queue or the merge input register, reaches the
merge after that head. It is dropped as late when it is popped and counted as
lost on its link, and the merge goes on: the head above it stays a bound for
the other link's head (see Merge), so the other link loses nothing for it.
This happens only when a front end breaks the latency bound, after its
link's estimate has advanced past the tag's raw time.

Example (a tag below a head that has left). ``LATENCY_BOUND`` is 78, A's
head is 5,000,000 and not forced, and B's horizon is 4,993,465. A tag at
4,981,465 whose raw time lies behind A's estimate enters A's buffer, so
A's ``earliest`` is 4,981,465. B's head is 4,987,465 and B's output queue
still holds 4,992,465, so B's ``earliest`` is 4,992,465. B's head is above
A's bound but not above A's head, so it is issued, and so is 4,992,465 after
it. A's head is issued when B's bound reaches 5,000,000, and the tag at
4,981,465 is then late and counted on A. Without the head bound both heads
waited until the run ended (make check-merge-stop).

Example (two heads in order). ``last_issued`` is 900, H_A is 3,000 and H_B is
3,500, and neither buffer holds anything else. The heads are 1,000 on A and
1,200 on B. Each is at or below the other link's bound, so both are eligible.
A's head is issued first, then B's in the next cycle, and neither is late. A
rule that measured lateness against the larger of the last issued time and
the smaller horizon would have dropped both.

Expiry
------

``last_issued`` becomes invalid 4096 core cycles after the last issue, and
``closed_end`` 4096 cycles after it was set. A link's last marker (see
Window) expires 4096 cycles after its release. 4096 cycles are
4,096,000 LSB < 2^22, so a valid stored time is always within 2^22 of the
current time and a modulo comparison with it cannot flip. A photon released
more than 4096 cycles after its link's last marker is rejected, so the host
keeps ``WINDOW_LENGTH`` / 1000 + ``LATENCY_BOUND`` + (largest offset −
``MIN_OFFSET_x``) / 1000 below 4096.

Example (a 100 us gap). A tag at 1,000,000 is issued and then both links fall
silent for 10,000 cycles. ``last_issued`` expires after 4096 of them. Each
estimate holds for ``LATENCY_BOUND`` (100) cycles and then advances to
1,000,000 + 9,900 × 1000 = 10,900,000. The first new tag has raw time
11,000,000, which is ≥ the estimate, so the estimate takes it, and with no
valid ``last_issued`` it is issued normally. Had the old time been kept,
11,000,000 − 1,000,000 = 10,000,000 ≥ 2^23 would have made the new tag appear
earlier than it, and every tag for the next 67.8 us would have been dropped as
late.

Frontier
--------

The merge publishes a frontier to the sorter in every cycle. Its value is the
smaller, over the two links, of the link's floor. A settled link's floor is
the smaller of its ``earliest`` bound and the time in its merge input register
if that is valid, and the floor of a link that is not settled is its idle
bound. Every tag issued later (and not late) is ≥ the frontier. The frontier
is valid while at least one link is settled.

Window, shots and decisions
===========================

Window at the reorder buffer output
-----------------------------------

The window is judged per link when a tag leaves the reorder buffer, in
corrected order. A marker updates that link's last marker time M_x and passes
on. A photon is *in window* when M_x is valid and
(t − M_x) mod 2^24 < ``WINDOW_LENGTH``. Otherwise it is dropped and counted as
rejected. Judging after the reorder buffer measures every photon from the
right marker even when its offset moves it past one.

Example. A pixel has offset +150 ns and the marker has raw time 1,000 ns with
offset 0. A photon with raw time 870 ns is corrected to 1,020 ns. In raw order
it would meet the corrector before the marker and be measured from the
previous one. After the buffer, the marker comes out first and sets
M_B = 1,000 ns, and the photon is 20 ns into the 500 ns window.

Shots
-----

A marker issued from the link named by ``MARKER_LINK`` opens a shot at its
time M, closing any open shot first. Markers from the other link are issued
and counted as merged, and otherwise ignored. A photon issued while a shot is
open with (t − M) mod 2^24 < ``WINDOW_LENGTH`` adds one to its site's 4-bit
saturating count and makes one histogram update. Other issued photons change
nothing. The counts sit in two banks that alternate by shot.

A shot closes in the first cycle in which any of these holds:

* a marker of the marker link is issued,
* an issued tag has time ≥ M + ``WINDOW_LENGTH``,
* the frontier is valid and ≥ M + ``WINDOW_LENGTH``,
* no link is active.

On close, ``closed_end`` takes M + ``WINDOW_LENGTH``, except when a new marker
closes the shot before that time. Then ``closed_end`` takes the new marker's
time, the earlier of the two, because the new shot's first photons lie before
the old window's end and would otherwise be late.

Example (a marker inside the open window). ``WINDOW_LENGTH`` is 50,000, a shot
is open at M = 1,000,000, and the next marker is issued at 1,030,000. The old
shot closes and a new one opens in the same cycle, and ``closed_end`` becomes
1,030,000, not 1,050,000. A photon of the new shot at 1,031,000 is then
counted. The reorder and merge model found this case.

Example (a sparse link). Link A runs at 50 Mtag/s, link B sends a tag every
200 ns, and the window ends at 450 ns. B's tag at 500 ns lifts B's horizon to
500 ns, but A's buffer still holds tags at 320 to 440 ns, so the frontier
stays at 320 ns and the shot stays open. It closes when A's tag at 460 ns is
issued, after all seven in-window tags have been counted. Closing on the
smaller horizon alone would have lost them.

Decisions
---------

At close, site s is bright (1) when count[s] ≥ THRESHOLD[s], so a threshold of
0 makes a site always bright. The 64 bits leave the decision port as one set
of eight words (see the interface document), with the latency given under
Sizes and margins. A close during a send queues one set. A close while
one set is already queued drops the newest set and counts it in
``DECISIONS_DROPPED``.

Example. ``THRESHOLD`` for site 13 is 2, and the shot counted three photons on
site 13, so word 1 has bit 5 set.

Histograms
----------

Every counted photon updates hist[site][bin] with

  bin = min(31, (t − M) >> BIN_SHIFT)

``BIN_SHIFT`` is 0 to 19 (10 by default, 10.24 ns per bin). The bank is
site[5] and the word address in the bank is {site[4:0], bin[4:0]}. Each update
is a read-modify-write, one per cycle, with 32-bit wrapping counts: the read
on port A is registered at the macro, one is added with forwarding from the two
younger updates, and port B writes the result.

Example. A photon on site 37 at t − M = 25,000 LSB falls in bin
25,000 >> 10 = 24, bank 1, word 5 × 32 + 24 = 184. Over SPI it is at
0x2000 + 32 × 37 + 24 = 0x24B8. With the default shift the 32 bins cover
327.7 ns, and bin 31 collects the rest of a 500 ns window.

``HIST_CLEAR`` writes zero to all 1024 words of both banks in 1024 core cycles
while ``CLEAR_BUSY`` is 1. Updates during the sweep are not made (the photons
are still counted and decided), and histogram reads during the sweep return 0.
Histogram contents are undefined from power-up until the first clear.

Page swap
=========

Each map holds two pages of 128 words, so a new map can be written while the
other page runs. ``SWAP_ARM`` arms a swap and ``SWAP_PENDING`` reads 1 until
both links have switched. At its next marker after arming, the corrector of
the marker link latches swap_time = raw marker time + ``SWAP_DELAY``. Each
corrector uses the new page for tags whose raw time is ≥ swap_time, and from
then on, and its ``PAGE_x`` bit flips at the first such tag. A link that has no
tag at or after swap_time keeps the old page until 4096 core cycles after
swap_time was latched, and then switches without a tag. The age counts on
through a hold of the link. This keeps the modulo comparison with swap_time
valid on a link that is held or idle.

The host must choose ``SWAP_DELAY`` larger than the front ends' latency
difference plus the offset spread, so that neither corrector has passed
swap_time when it is latched, and so that swap_time falls in a gap between
shot windows. ``SWAP_DELAY`` must stay below 2,000,000 (20 us). A
``SWAP_ARM`` while a swap is pending is ignored.

Example. ``SWAP_DELAY`` is 300,000 (3 us) and link A is the marker link. After
arming, A's next marker has raw time 2,000,000, so swap_time is 2,300,000.
Link B runs 0.8 us behind A, but both links switch for tags from 2,300,000 on,
and every shot uses one page. Switching each link at its own next marker put
about 80% of shots across two pages.

Loss accounting
===============

Each link has four 32-bit wrapping counters.

============  =================================================================
Counter       Counts
============  =================================================================
``RECEIVED``  tags whose second beat was captured, taken from the receiver's
              8-bit Gray count
``MERGED``    tags issued by the merge, markers included
``REJECTED``  photons of a disabled pixel, and photons outside the window at
              the reorder buffer output
``LOST``      staged tags not written (link held or FIFO full, from the
              receiver's 8-bit Gray drop count), FIFO entries flushed at a
              hold, tags in the corrector, reorder buffer and merge input
              register at a hold, and late heads
============  =================================================================

Every discarded tag is counted in exactly one of ``LOST`` and ``REJECTED``, so
at every quiet point

  LOST = RECEIVED − MERGED − REJECTED  (mod 2^32)

A quiet point is a time when no tag is between its second beat and its merge
or drop, for example after both links have sent nothing for
``LATENCY_BOUND`` + 300 core cycles with their clocks running. A first beat
that is never followed by its second beat (it is overwritten by another first
beat, or cleared by the frame clear) was never received and is not counted.
``SHOTS`` counts closed shots and ``DECISIONS_DROPPED`` dropped decision sets.
``COUNTERS_CLEAR`` zeroes all ten counters in one core cycle.

Sizes and margins
=================

Reorder depth
-------------

At 50 Mtag/s a link delivers one tag per 20 ns. A tag whose offset is Δ above
``MIN_OFFSET_x`` waits until Δ of raw time has passed, during which Δ / 20 ns
more tags arrive, so each entry corrects 20 ns of skew spread at full rate.
Beyond the spread the buffer forces its head out and later tags may be late.
The spread holds while no more than ``REORDER_DEPTH`` tags of a link fall in
any span of raw time as long as the spread in use. A denser burst can force
the head.

The depth may lie between 8 and 24 and is set to come nearest to the planned
size of about 31,000 cells. The first synthesis of the complete RTL gave:

=================  ==========  ===============================
``REORDER_DEPTH``  Cells       Correctable spread at 50 Mtag/s
=================  ==========  ===============================
16                 34,521      320 ns
12                 31,535      240 ns
11                 30,641      220 ns
10                 29,817      200 ns
=================  ==========  ===============================

Each entry of the two buffers costs about 790 cells. Depth 11 lands 359 cells
under 31,000 and depth 12 lands 535 over, so ``REORDER_DEPTH`` is 11 and the
correctable skew spread is 220 ns. Later releases came to 29,767 cells at
depth 11, and the idle bound, the page swap's age and the full buffer's floor
(see Time order and Page swap) then added about 2,330, so the design now
synthesises to 32,098 cells, 3.5% over the plan. The depth stays 11, because
depth 10 would narrow the spread to 200 ns. The host keeps every enabled offset of a
link within 220 ns (22,000 LSB) above its ``MIN_OFFSET_x``. Each buffer also
has its two-entry output queue, so a link holds at most 13 tags between the
corrector and the merge.

FIFO depth
----------

512 entries hold 10.24 us of one link at 50 Mtag/s with its reading stopped.
The longest steady wait is a full link beside a quiet or held one. A quiet
link's horizon advances ``LATENCY_BOUND`` cycles behind its last tag, and a
held link's idle bound lies ``LATENCY_BOUND`` cycles behind the full link's
reference time. Either way the full link's tags wait ``LATENCY_BOUND`` cycles
plus their offset above the other link's least offset, so the full link
carries a standing backlog of about (``LATENCY_BOUND`` + (offset −
``MIN_OFFSET_y``) / 1000) / 2 tags. With the default bound of 100 and offsets
within 220 ns of a common least offset that is 61 tags, and with the other
link's least offset 80,000 LSB lower it is 101. The 512 FIFO entries plus the
buffer allow the bound and the offset difference together up to about 1,000
cycles (10 us) before tags are lost.

SRAM read paths
---------------

Each SRAM output goes straight into a register placed at the macro's pins,
with no logic ahead of it. At the slow corner the clock-to-output time (t_co)
grows by the 5% OCV and the 0.3 ns uncertainty, and the rest of the 10 ns
cycle is left.

======================  ===============  ==========  ============  ======
Macro                   t_co, slow (ns)  × 1.05 OCV  + 0.3 ns      Left
======================  ===============  ==========  ============  ======
2P 512x32 (FIFO)        6.56             6.89        7.19          2.81
1P 256x32 (map)         5.13             5.39        5.69          4.31
2P 1024x32 (histogram)  7.41             7.78        8.08          1.92
======================  ===============  ==========  ============  ======

The remainder covers register setup, local skew and the wire to the register.
The histogram read keeps about 1.5 ns and has nothing to spare, which is why
its adder works on the registered data in the next cycle.

SRAM input hold
---------------

At the slow corner the macros' inputs need 0.85 to 1.03 ns of hold, against
0.3 to 0.4 ns of register clock-to-output, so each timed input is short by up
to about 0.7 ns (about 0.28 ns at the fast corner). One delay cell per timed
input is budgeted: 56 per histogram bank, 43 per map and 54 per FIFO, 306 in
all. Their area is part of A_std and their placement uses the 60 um pin
channels.

Decision latency
----------------

The first decision word must reach the pins at most 5 core cycles after the
merge passes the window's end, when no earlier set is being sent. From the
close, the accumulator compares the counts with the thresholds and the
decision port loads the first word into its output register, whose launch
edge starts the word at the pins. That takes 2 core cycles. The bench cannot
see the close at the pins, so it measures from the second beat of the tag
that passes the window's end to the rise of ``dec_valid`` and subtracts 16
cycles, the longest entry latency of a marker close (see Latency).

Throughput
----------

The merge issues one tag per core cycle, so the merged throughput is
100 Mtag/s, equal to two links at 50 Mtag/s. At exactly that load every stall
cycle adds one tag of backlog that never drains.

SPI reads take free cycles. A histogram read uses any cycle in which the
update goes to the other bank or there is none. Only after 16 cycles of
waiting does it stall the accumulator input for one cycle, so a read costs at
most one stall cycle. A map access likewise stalls only its own link's
corrector, for one cycle after 16 cycles of waiting.

A histogram read is one SPI frame of 64 SCLK cycles plus 40 ns of CS_N high,
2.60 us at 25 MHz, and only one read is outstanding at a time. In the worst
case, where every cycle updates the bank being read, a dump therefore loses one
cycle in 260, and the merge keeps at least 99.6 Mtag/s. When updates fall on
both banks, reads find free cycles and the throughput stays at 100 Mtag/s.

A full dump of 2048 words takes 2048 × 2.60 us = 5.3 ms and costs at most
2048 stall cycles (20.5 us). At any offered load up to 99.6 Mtag/s, or with
updates on both banks, the dump loses nothing. With both links at their full
50 Mtag/s and every update in the bank being read, nothing drains, the backlog
passes the two FIFOs and buffers (about 1,050 tags) after about 1,050 words,
and the tags that do not fit are counted as lost.

Latency
=======

The entry latency runs from the link edge that captures a tag's second beat at
the link pins to the edge that registers the close of the shot that the tag
ends. It is measured with the pipeline empty, every tag of the shot at
``MIN_OFFSET_x``, and the other link settled with its bound ahead of the tag,
so that nothing but the pipeline holds the tag back. Beside a link that is not
active, the tag would also wait for that link's idle bound (see Merge).

A shot closes in one of two ways. A marker of the marker link closes it when
the merge issues that marker. A tag past the window's end that its window
rejects never reaches the merge, and the frontier closes the shot while that
tag waits at the reorder buffer's input, because its raw time plus
``MIN_OFFSET_x`` then enters the link's ``earliest`` bound (see Merge).

=========================================  ============  ==============
Step, in core cycles                       Marker close  Frontier close
=========================================  ============  ==============
capture to FIFO write                      2             2
FIFO write to FIFO read                    5 to 6        5 to 6
FIFO read to reorder buffer insert         4             4
insert to release                          2
release to pop                             1
pop to close                               1
insert to ``earliest``                                   0
``earliest`` to frontier                                 1
frontier to close                                        1
close to ``dec_valid`` at the pins         2             2
=========================================  ============  ==============

The first step is the capture and staged registers on the link clock. The
second is the write pointer's synchroniser and binary register, the FIFO read
and its output slot, and its spread is the phase of the link clock. The third
covers the corrector's input register, the map read and its output register,
and the offset add. A marker leaves the buffer two edges after its insert,
because its release flag is registered against the horizon that the insert
loads, and the pop loads the issue register, from which the sorter decodes the
close. The entry latency is therefore 15 to 16 cycles for a marker close and
13 to 14 for a frontier close, and the last step is that of the decision port
(Decision latency). From the capturing edge to ``dec_valid`` the steps add up
to 17 to 18 cycles when a marker closes the shot, and to 15 to 16 when the
frontier closes it, which a probe measured as 17.02 to 17.99 and 15.01 to
15.99 (runs/latency_steps.rst). A marker above ``MIN_OFFSET_x`` with no later
tag before the closing tag waits in the buffer until that tag is inserted,
which adds up to 3 cycles to a frontier close.

SPI read
--------

A read request toggles at SCLK rise 24, and the answer must be in the held
response register before SCLK rise 31, where the target starts to sample the
acknowledge. That is 7 SCLK periods, 28 core cycles at 25 MHz. The worst case
is a histogram read that meets 16 cycles of updates to its bank:

=================================================  ===========
Step                                               Core cycles
=================================================  ===========
request synchroniser, one metastable sample        3
capture and raise the histogram request            1
16 cycles of waiting, then one stall cycle          17
SRAM address and output registers, acknowledge     3
=================================================  ===========

That leaves 4 cycles of margin. A map read has the same bound. A read that is not answered in time
shifts out zeros, so the budget must hold at every SCLK rate up to 25 MHz.

Test
====

Scan
----

Every flop is replaced by an ``sg13g2_sdfrbpq_1`` and stitched into one of
four chains. After placement the chains hold 4,777 flops, split as evenly as
the count allows: three chains of 1,194 and one of 1,195, so a pattern takes
1,195 shift cycles (release 1.3 had 2,245, 2,246, 143 and 143, and took
2,246).

=====  ===============================  ==========================================
Chain  Ports                            Contents, in shift order
=====  ===============================  ==========================================
0      ``scan_in[0]``, ``scan_out[0]``  core registers of one placement slice
1      ``scan_in[1]``, ``scan_out[1]``  the SPI domain, a lockup latch, then core
                                        registers of one slice
2      ``scan_in[2]``, ``scan_out[2]``  the link A domain, a lockup latch, then
                                        core registers of one slice
3      ``scan_in[3]``, ``scan_out[3]``  the link B domain, a lockup latch, then
                                        core registers of one slice
=====  ===============================  ==========================================

In shift mode every domain runs on ``core_clk`` at 25 MHz, but each domain
keeps its own tree after its ``clock_mux``. A chain therefore stays on one
tree or crosses into another through a lockup latch (``sg13g2_dllrq_1``,
reset tied inactive), which is transparent while the earlier tree's clock is
low, so the later tree's flop samples a value held since the earlier edge. The
design has three, one at each crossing; no chain crosses back. The SPI
domain's falling-edge flops open chain 1, ahead of its rising-edge ones, so
that no stage is lost.

The core registers are cut into four slices by x after global placement,
sized so that each chain reaches its share, and the slices go to the chains
whose own domain lies nearest: link A's to the west, the SPI domain's to the
east. Within a slice the order comes from placement: the western half runs
north to south and the eastern half back north, in serpentine stripes of
40 um, so that each chain starts and ends near its ports at mid-north. No
segment ends on a synchroniser's stage: a first stage there would also feed
the lockup latch or the ``scan_out`` gate, which the crossing check rejects,
and the tree step moves the reset synchronisers, which would leave the
lockup latch far from the rest of its tree. The scan ports keep their
pins and pin order. The chains are stitched by the flow, and in the RTL
``scan_out`` is driven 0. In functional mode ``scan_out`` shows the last
register of its chain and carries no meaning.

Spare flops are on no chain: their scan inputs are tied (see Spare cells).

Clock gates
-----------

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper,
with the test enable on ``scan_en`` so that every gate is open during shift.
They gate register banks that share an enable, and each bank loads on every
edge of its gated clock. The 62 gates clock 2,357 of the core's flops.

.. list-table::
   :header-rows: 1
   :widths: 34 30 8 28

   * - Gate
     - Bank
     - Flops
     - Enable
   * - ``u_registers.u_access_gate``
     - held SPI request (address, data, write)
     - 49
     - ``request_start``
   * - ``u_registers.u_config_gate``
     - configuration registers
     - 106
     - ``config_write``
   * - ``u_registers.u_threshold_gate``
     - thresholds
     - 256
     - ``threshold_write``
   * - ``u_registers.counter[0..9].u_gate``
     - one event counter each
     - 32 each
     - ``counters_clear_reg`` or a nonzero increment
   * - ``u_registers.u_response_gate``
     - response register
     - 32
     - ``response_load``
   * - ``u_sorter.u_shot_gate``
     - shot start, end and length
     - 72
     - ``opens``
   * - ``u_sorter.count_group[0..7].u_gate_0``
     - ``counts_0``, eight sites each
     - 32 each
     - clear of bank 0, or an in-window photon on bank 0 with ``issue_site[5:3]``
       equal to the group
   * - ``u_sorter.count_group[0..7].u_gate_1``
     - ``counts_1``, eight sites each
     - 32 each
     - the same for bank 1
   * - ``u_link_*_reorder.g_entry[0..10].u_entry_gate``
     - one buffer entry each
     - 31 each
     - a release, or an insert at or below the entry (exactly the cycles in
       which the entry changes)
   * - ``u_link_*_reorder.queue_slot[0..1].u_slot_gate``
     - one output queue slot each
     - 32 each
     - ``queue_room`` with ``write_slot`` on that slot
   * - ``u_link_*_reorder.u_marker_gate``
     - last released marker time
     - 24
     - a released marker
   * - ``u_accumulator.u_decision_gate``
     - decision bits
     - 64
     - ``close_valid`` with the queue free
   * - ``u_accumulator.u_answer_gate``
     - histogram answer (``hist_rdata``)
     - 32
     - ``zero_answer`` or ``spi_stage_2``
   * - ``u_decision_port.u_pending_gate``
     - pending decision words
     - 56
     - a new set taken, or ``dec_valid``

A gate costs about as much area and clock power as one flop, so a bank is
gated where its enable is low in most cycles. The count banks are split into
groups of eight sites because a photon reaches only one group, while a gate
per site would cost more than the flops that it idles. The accumulator's SPI
read stages stay on the free clock, because they load the same values every
cycle as ``prev_data`` and ``older_data`` and synthesis keeps one set of
registers for both. The corrector's output queue also stays ungated, since
its entries move on every push and pop. Enable activity on the workload is
recorded in the clock gate run record.

A gated bank may capture data from registers on the free ``core_clk``, as the
counters take their registered increments. This is safe in the RTL testbench
and in sign-off's gate-level simulation, where flops load at the nonblocking
update. The kit's own Verilog cell models update ``Q`` at once, so with zero
delays a flop behind the gate's latch and AND, or behind any deeper clock
branch, sees the new ``Q`` of a register clocked a few steps earlier. The
project's netlist simulations therefore give flop and latch outputs 100 ps.

There is no BIST. The SRAM wrappers tie the BIST inputs low and ``A_DLY`` and
``B_DLY`` high.

Models
------

``make model`` runs two Murphi models and the tests of the Python reference
model. Neither Murphi model runs in CI.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Model
     - Checks
     - Leaves out
   * - Link stop, restart and reset (one link)
     - loss accounting at quiet points, every received tag held exactly once,
       a half tag only in the frame detector, no FIFO overflow, the link side
       released whenever the core side is, and return to service with nothing
       in flight. It includes a link reset over SPI with the clock running.
     - chip reset, data values, the corrector, buffer and merge (one register
       that merges, rejects or drops), metastability and cycle counts. The
       stop detection, flush delay and 1 us stop are kept only in their
       order. The FIFO holds 2 tags.
   * - Reorder buffers and merge, cycle by cycle (depth 2)
     - every tag issued or late exactly once, buffer order, live times near
       the current time, an open shot never behind ``closed_end``, and that
       both buffers drain once traffic stops. No tag is late unless a forced
       issue passed it. One start state has link 1 inactive, so its first
       tags can lag link 0's by up to the latency bound while the merge and
       frontier hold link 0 to the idle bound and the reference time. A head
       that leaves a full buffer no later than the waiting tag's floor is not
       forced, and the earliest bounds are registered as in the RTL. A
       settled link's unforced head bounds the other head as in the RTL, but
       the model's front ends meet the latency bound, so no tag enters a
       buffer below a head that has left it, and the model reaches the same
       1,063,423 states with and without that bound. With
       the idle bound taken out (a head eligible whenever the other link is
       inactive), the model finds link 1's first photon dropped as late
       after 5 cycles.
     - link resets (link 1 starts inactive instead), the corrector and FIFO,
       the second slot of each output queue, the window judgment, counts and
       histograms. The idle bound uses the current reference time, a cycle
       younger than in the RTL, which can only raise it. Time is scaled to
       one unit per core cycle modulo 32, with a latency bound of 1, an
       expiry of 3 and a window of 2. Link 0 has offsets 0 or 1 and
       ``MIN_OFFSET`` 0, link 1 only the offset −2, which is its
       ``MIN_OFFSET``, and each link sends at most 3 tags. With offsets one
       unit apart the floor never decides the earliest bound, so the model
       does not show that the floor is needed there. It holds the estimate
       behind a waiting tag as the RTL does, but with 3 tags a link no tag
       waits behind a full buffer and a held merge register, so it reaches
       the same states without that hold and does not show the fault it
       mends.

The restart model found the one-edge restart that the stop pulse's divider
preset now covers. The reorder and merge model found the marker inside an
open window (see Shots). Both cases are also bench or model tests, listed in
the design review.
