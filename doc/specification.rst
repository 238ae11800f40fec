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
   once the watermark allows it, and drops late heads.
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
0.900 × S². A_std is the standard-cell area from the first synthesis plus the
delay cells for SRAM hold. Setting utilization to 52% gives

  S = sqrt((A_std + 928,611 um²) / (0.52 × 0.900))

For A_std = 560,000 um² this is sqrt(1,488,611 / 0.468) = 1,783 um, which we
round up to 472 rows of 3.78 um, or 1,784.2 um. The utilization then reads
51.95%. The floorplan script measures it and must find it between 51.5% and
52.0%, unless the pad ring sets the die as described below. The sign-off
command's utilization figure counts the whole core and will read about 47%.

From the die edge inwards there are a 70 um seal-ring offset, a 70 um bond
pad, a 180 um pad cell and 35 um to the core, 355 um in all, so the die side
is S + 710 um. In the example that is 2,494 um, about 2.5 mm.

Pad ring
--------

Corner cells are 180 x 180 um and start 140 um from the die edge, so each side
holds (die side − 640 um) / 80 um pad slots.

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
     - Decision group (10), SPI group (4), supplies
     - Both groups below the keep-out, ``dec_clk`` in the middle of its group.
       The IOVDD and IOVSS pair serving the decision outputs takes the first
       slots in front of the keep-out, next to the group.
   * - North
     - ``core_clk`` and ``core_rst_n``, test group (10), supplies
     - Clock and reset at the middle, test pads west of them

Every side carries at least one pad of each supply, and supply pads fill the
slots in front of the keep-out on the north and east sides. Abutting supply
pads get an I/O filler between them.

The west and south groups need 22 pads plus fillers. A 2.40 mm die gives
exactly 22 slots (1,760 um) and no room for a filler, and 2.45 mm gives
1,810 um, 50 um to spare. The die is therefore never below 2.45 mm. The core
formula gives less than that when A_std is below 488,500 um². In that case
the die is 2.45 mm, S is 1,740 um, and the utilization is reported as it comes
out (48.8% for A_std = 400,000 um², for example). In the 2,494 um example each
side has 23 slots. On the east side the keep-out's south edge lies 1,255 um
above the first slot, which leaves 15 slots below it for the 14 decision and
SPI pads. The pin order itself is a committed table that the pad script reads.

Every output pad drives 10 pF and is an ``sg13g2_IOPadOut16mA``. Inputs use
``sg13g2_IOPadIn``.

Keep-out
--------

In the example the keep-out side is 0.316 × 1,784 = 564 um. It holds no cells
and no wiring on Metal1 to Metal5. The TopMetal1 and TopMetal2 straps continue
over it.

Macros
------

Each pin edge faces its own logic, and every macro keeps its long side
horizontal so its Metal4 supply pins cross the Metal5 straps.

============  ================================  ===========  ==============================
Instance      Position                          Orientation  Pins face
============  ================================  ===========  ==============================
``u_fifo_a``  north-west                        R0           down, into the link A band
``u_map_a``   west, below the band              MX           up, into the link A band
``u_hist_1``  centre-east, below the keep-out   R0           down, into the accumulator
                                                             channel
``u_hist_0``  centre-east                       MX           up, into the accumulator
                                                             channel
``u_fifo_b``  south-west                        R0           down, into the link B band
``u_map_b``   south, under the histogram stack  R0           down, into the link B band
============  ================================  ===========  ==============================

Orientations are limited to R0, MX, MY and R180. Every pin edge has a channel
of at least 60 um of its own, so the two histogram banks face each other
across 120 um with the accumulator between them. The stack is
2 × 385.37 + 120 = 890.7 um tall. No macro sits against a pad edge that
carries signal pads. The histogram stack leaves a column of at least 150 um
along the east edge for the decision and SPI registers, and the link macros
leave a column along the west and south edges for the receivers.

As a check on the example, the east side below the keep-out needs 60 um
(pin channel of ``u_map_b``) + 118.8 um (``u_map_b``) + 60 um + 890.7 um
(stack) + 20 um (halo under the keep-out) = 1,149.5 um of the 1,220 um there.
Across the die the stack spans x = 948.7 to 1,634.2 um, and ``u_fifo_a``
placed 60 um from the west edge ends at 745.5 um, so the merge and sorter get
a central channel of about 200 um.

Soft blockages keep the placer out of channel mouths. The channels also have
room for the SRAM hold delay cells (see Sizes and margins).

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

``core_clk`` runs from its pad down the middle of the die to a root near the
centroid of its sinks, west of the keep-out, then through a balanced tree with
a leaf fanout of at most 8. Insertion from the pad must be at most 3.5 ns and
skew at most 0.6 ns. Each link clock has a local tree from its pad through its
``clock_mux`` to the capture registers, the receiver and FIFO port A, with
insertion at most 3.5 ns and skew at most 0.5 ns.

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

``dec_clk`` is ``core_clk`` inverted in a clock wrapper and delayed, tapped at
the parent of the leaves that clock the nine decision output registers. (The
registers sit at nine pads, so one leaf with the tap would exceed the fanout
limit of 8.) The output registers launch on the rising edge of ``core_clk``.

The controller needs data valid from 4.0 ns before to 1.0 ns after the
``dec_clk`` rising edge E at the pins. A word that starts at D stays until
D + 10 ns, so

  −9.0 ns ≤ D − E ≤ −4.0 ns

With the uncertainty the limits become −8.95 ns (hold) and −4.3 ns (setup).
Inversion alone gives about −4.7 ns, and about 1.8 ns of delay after the
inversion moves E later and centres D − E near −6.5 ns, 2.5 ns from each
limit. Board traces for ``dec_clk`` and the data are assumed matched, so the
window at the controller's pins equals the window at ours.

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
two core edges and is then retimed by one register per floorplan region,
clocked from that region's own tree, so every recovery and removal path is
short and local.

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
     - stop: the clock stays stopped at least 1 us; ``LINK_x_RESET``: 8 core
       cycles, enforced by the monitor
     - FIFO writes of that link; in the core the link's corrector, reorder
       buffer, horizon (``estimate``, ``hold_count``, active flag), merge input
       register and last marker; the FIFO is flushed 4 cycles after the hold
       starts
     - maps, thresholds, configuration, histograms, counters, page bits, the
       receiver's frame detector, received and dropped counts, activity
       divider and FIFO write pointer, the other link, ``last_issued``,
       ``closed_end``, the shot state
   * - Frame clear (A or B)
     - ``link_monitor`` when it detects a stopped clock
     - a 2-core-cycle pulse
     - the receiver's pending first beat
     - everything else
   * - SPI
     - ``spi_cs_n`` high, or the chip reset
     - 40 ns (one SCLK period of CS_N high)
     - SPI bit counter and shift register, and so MISO
     - request toggle, held address and data registers, every core register

Valid tags in the corrector, reorder buffer and merge input register are
counted as lost at the moment the hold starts, and the flushed FIFO entries
when the flush happens. A tag staged in the receiver is not cleared by the
hold. It is dropped and counted at the next link edge, so a clock that stops
between capture and write loses nothing uncounted. The frame clear is never
issued for an SPI link reset, because the clock keeps running and the frame
detector stays in step. It is issued at a stop because a first beat pending
when the clock stopped would otherwise pair with whatever beat comes first
after the restart.

After a chip reset each link starts held, exactly as after a stop, and the
monitor releases it once it has seen the clock run. Tags received before that
are counted as received and lost.

Link stop and restart
---------------------

The receiver's activity divider divides its clock by four, and the monitor
sees its output through a ``bit_sync``. No activity edge for 16 core cycles
means the clock has stopped. The monitor then asserts the hold (into the link
domain through its ``reset_sync``, asynchronous assertion) and pulses the frame
clear. Because a front end keeps its clock stopped for at least 1 us, the
frame clear's release never meets a link edge.

The release runs in this order once ``LINK_x_RESET`` is 0:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Time
     - Total
   * - First link edge to first activity edge seen in the core
     - 50 ns
     - 50 ns
   * - Activity edges seen for 16 core cycles, hold dropped
     - 160 ns
     - 210 ns
   * - Link-domain release after 2 link edges, returned through a
       ``bit_sync``, core side leaves the hold
     - 50 ns
     - 260 ns
   * - Next tag received and through the entry latency (see Latency)
     - 140 ns
     - 400 ns
   * - Release from the reorder buffer, offset up to 320 ns above
       ``MIN_OFFSET_x``
     - 320 ns
     - 720 ns

A link is back in service when one of its tags is merged normally, and this
must happen within 1 us of the first clock edge after a stop, with the front
end sending at full rate from that edge. The sequence above leaves about
280 ns of that budget. The first tags after a restart can be
late against tags the other link issued while this link was inactive. They are
counted as lost and do not end the restart.

Time order
==========

Horizon
-------

Each link keeps an ``estimate`` (24 bits) of the raw time below which no
further tag will arrive, and a ``hold_count`` (16 bits). On each insert into
the reorder buffer of a tag with raw time r, if the link is inactive or
estimate ≤ r, then ``estimate`` takes r and ``hold_count`` takes
``LATENCY_BOUND``. In every other cycle, if ``hold_count`` > 0 it counts down,
and otherwise ``estimate`` advances by 1000 LSB. The choice is made on elapsed
cycles only, never by comparing a stale time.

The horizon is H = estimate + sign_extend(MIN_OFFSET_x) mod 2^24. While every
enabled offset of the link is at least ``MIN_OFFSET_x`` and the link meets its
latency bound, every later tag of the link has a corrected time of at least H.
The latency bound is the spread of a tag's delay from its timestamp to its
insert, in core cycles, while the pipeline is empty.

A link is *active* from its first insert after a chip reset or after a hold,
until its next hold.

The head of the reorder buffer is *released* into the buffer's output register
(the merge input register) when its time is ≤ H. It is *forced* out when the
buffer is full, an insert is waiting and the head is not releasable, so the
link never blocks.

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

Watermark and merge
-------------------

The watermark W is the smallest H over the active links. With no active link
there is no W. A released head is *eligible* when it is forced, or when its
time is ≤ W. In each cycle the merge pops at most one head, the earlier
eligible one. Equal times go round-robin, with a pointer that moves past the
link of the last tie winner, so neither link starves. A popped head is either
*issued* to the sorter and counted as merged on its link, or *late*, dropped
and counted as lost.

A forced head is eligible regardless of W, because the full buffer would
otherwise wait for a horizon that cannot move while its corrector is stalled.
The earlier heads it overtakes become late.

Example (forced release). Twenty photons of link B arrive within 5 ns with
offsets spread over 300 ns, and buffer B fills. Its head is at 12,000 while
H_B is 10,000 and an insert waits, so the head is forced and issued. Link A's
head at 11,000 is not yet eligible because W is 10,000. When W passes 11,000,
that head is popped, found earlier than ``last_issued`` (12,000), and counted
as lost.

Lateness
--------

A popped head is late when its time is earlier than ``last_issued`` while that
is valid, or earlier than ``closed_end`` while that is valid. ``last_issued``
is the time of the last issued tag. ``closed_end`` is the window end
(marker + ``WINDOW_LENGTH``) of the last shot the sorter closed. A head equal
to either is not late.

Example (two heads below the watermark). ``last_issued`` is 900, H_A is 3,000
and H_B is 3,500, so W is 3,000. The heads are 1,000 on A and 1,200 on B. Both
are eligible. A's head is issued first, then B's in the next cycle, and neither
is late. The earlier rule, which took the larger of the last issued time and W
as the lateness limit, measured both heads against 3,000 and dropped them.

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

The merge publishes a frontier to the sorter in every cycle. It is valid while
at least one link is active, and its value is the smallest, over the active
links, of H, the time at the head of the reorder buffer if it holds a tag, and
the time in the merge input register if that is valid. Every tag issued later
(and not late) is ≥ the frontier. Unlike W, the frontier never passes a tag
that is still waiting in a buffer or in the merge input register.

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

* an issued tag has time ≥ M + ``WINDOW_LENGTH``,
* the frontier is valid and ≥ M + ``WINDOW_LENGTH``,
* no link is active.

On close, ``closed_end`` takes M + ``WINDOW_LENGTH``.

Example. Link A runs at 50 Mtag/s, link B sends a tag every 200 ns, and the
window ends at 450 ns. B's tag at 500 ns lifts W from 300 to 500 ns, but
A's buffer still holds tags at 320 to 440 ns, so the frontier stays at 320 ns
and the shot stays open. It closes when A's tag at 460 ns is issued, after all
seven in-window tags have been counted. Closing on W alone would have lost
them.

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
swap_time was latched, and then switches without a tag. This keeps the modulo
comparison with swap_time valid on a link that is held or idle.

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

=================  ===============================  ===============
``REORDER_DEPTH``  Correctable spread at 50 Mtag/s  Status
=================  ===============================  ===============
8                  160 ns                           lowest allowed
16                 320 ns                           planned
24                 480 ns                           highest allowed
=================  ===============================  ===============

The depth moves the cell count by about ±9% over that range. After the first
synthesis it is set within 8 to 24 to come nearest to about 31,000 cells. A
larger miss changes the planned size here, never the function.

FIFO depth
----------

512 entries hold 10.24 us of one link at 50 Mtag/s with its reading stopped.
The longest steady wait is a full link beside a quiet one. The quiet link's
horizon lags real time by ``LATENCY_BOUND`` cycles, so the full link carries a
standing backlog of about (``LATENCY_BOUND`` + spread / 10 ns) / 2 tags. With
the default bound of 100 and a 320 ns spread that is 66 tags. The 512 FIFO
entries plus the buffer allow a bound of up to about 1,000 cycles (10 us)
before tags are lost.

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
close condition first holds, when no earlier set is being sent. The planned
pipeline uses four registers: close detection in the sorter, threshold compare
in the accumulator, load into the decision port, and the output register,
whose launch edge starts the word at the pins. The bench measures the figure
from the close event at the merge output to the first cycle of ``dec_valid``.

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
passes the two FIFOs and buffers (about 1,056 tags) after about 1,000 words,
and the tags that do not fit are counted as lost.

Latency
=======

The entry latency runs from the link edge that captures a tag's second beat at
the link pins to the core cycle in which the merge issues it. It is measured
with the pipeline empty, the tag's offset equal to ``MIN_OFFSET_x``, and the
other link inactive, so that neither the horizon nor W holds it back.

**Planned figure, to be confirmed from the RTL: 12 core cycles**, plus up to
one core cycle for the clock-domain crossing. The path is the staged register
and FIFO write (link clock), the write pointer synchroniser, the FIFO read and
its output register, the map read and its output register, the offset add, the
insert, the release into the merge input register and the issue.

Test
====

Scan
----

Every flop is an ``sg13g2_sdfrbp`` in one of four chains.

=====  ===============================  =======================================
Chain  Ports                            Contents
=====  ===============================  =======================================
0      ``scan_in[0]``, ``scan_out[0]``  core registers, first half
1      ``scan_in[1]``, ``scan_out[1]``  core registers, second half, then the
                                        SPI domain behind a lockup latch
2      ``scan_in[2]``, ``scan_out[2]``  link A domain
3      ``scan_in[3]``, ``scan_out[3]``  link B domain
=====  ===============================  =======================================

In shift mode every domain runs on ``core_clk`` at 25 MHz, but each domain
keeps its own tree after its ``clock_mux``. A chain therefore stays on one
tree or crosses into another through a lockup latch. No chain ends on the
first stage of a synchroniser. The chains are stitched by the flow, and in the
RTL ``scan_out`` is driven 0. In functional mode ``scan_out`` shows the last
register of its chain and carries no meaning.

Clock gates
-----------

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper,
with the test enable on ``scan_en`` so that every gate is open during shift.
They gate register banks that share an enable: the configuration registers,
the thresholds, the two count banks and the counters.

There is no BIST. The SRAM wrappers tie the BIST inputs low and ``A_DLY`` and
``B_DLY`` high.
