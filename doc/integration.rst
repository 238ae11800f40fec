================================
Pontedera-TTP integration notes
================================

Pontedera-TTP is a whole die on IHP SG13G2. The top cell is
``pontedera_chip``, a full pad ring around ``pontedera_core``, and the design
is implemented flat as one level. The die is 2,450 x 2,450 um and is set by
the pad ring, not by the core area. These notes cover what the board, the
front ends, the host software and the tester must do for the part to work.
The behaviour behind the ports is in the Pontedera-TTP specification, and the
pins, protocols and registers are in the Pontedera-TTP interface document.

Clocks and modes
================

==============  ===============================  ==================================  ================
Clock           Source                           Functional mode                     Scan shift
==============  ===============================  ==================================  ================
``core_clk``    board oscillator, north pad      100 MHz, free-running               25 MHz from the
                                                                                     tester
``link_a_clk``  front end A, west pad            100 MHz, stops while A is off       not used
``link_b_clk``  front end B, south pad           100 MHz, stops while B is off       not used
``spi_sclk``    host, east pad                   up to 25 MHz, only during access,   not used
                                                 low when idle
``dec_clk``     ``core_clk``, east output pad    100 MHz, ``core_clk`` inverted      toggles, not
                                                 and delayed                         timed
==============  ===============================  ==================================  ================

The link and SPI clocks are asynchronous to ``core_clk`` and to each other,
and every crossing inside is synchronised, so the board needs no phase
relation between them. ``core_clk`` must run whenever the part is expected to
do anything, resets included, because every reset is released on it.

Inside, ``core_clk`` runs from its pad down a trunk to eight taps and a
local tree under each, with 62 clock gates that each head their own subtree
(the specification's Clock trees and Clock gates sections). The SRAM clock
pins join the registers' leaves, so every core register and SRAM port sees
the same insertion within the tree's skew. On the release 1.1 layout the
insertion from the ``core_clk`` pin to the core registers is 2.330 to
2.710 ns at the slow corner and 0.979 to 1.149 ns at the fast one, and the
link trees' 1.225 to 1.324 ns (A) and 1.253 to 1.306 ns (B) at the slow
corner (own clock-tree check on sign-off's extraction, runs/release_1.1.rst). The Liberty views
carry these insertions in their arcs, so a board or a test program timed
against the views needs no separate clock latency.

The mode is set by two static pins, and each constraint file fixes them by
case analysis:

=========  ==============  ============  ==========================================
Mode       ``test_mode``   ``scan_en``   Effect
=========  ==============  ============  ==========================================
func       0               0             every domain on its own clock
shift      1               1             every domain on ``core_clk``, every
                                         asynchronous reset taken straight from
                                         ``core_rst_n``, scan chains shifting
=========  ==============  ============  ==========================================

The board must tie ``test_mode`` and ``scan_en`` low in functional use.

Reset
=====

The board must give this sequence at power-up and may repeat steps 2 to 4 at
any time:

1. Start ``core_clk`` and keep ``core_rst_n`` low.
2. Hold ``core_rst_n`` low for at least 40 ns, which is 4 core cycles and 4
   cycles of each link clock that is running.
3. Release ``core_rst_n``. The core leaves reset two ``core_clk`` edges later.
   ``core_rst_n`` needs no timing against ``core_clk``, because its
   ``reset_sync`` takes care of the release.
4. Each link is held until the core has seen its clock run for 16 cycles,
   about 260 ns from its first edge. Tags received before that are counted as
   lost.

The first SPI frame whose ``spi_cs_n`` falls after ``core_rst_n`` rises works,
and it may start in the first core cycle after the release. An access running
when the chip reset arrives is dropped, and the host must raise ``spi_cs_n``
before it sends another edge.

The chip reset never clears the SRAMs, so the pixel maps and histograms keep
their contents over it. After power-up their contents are undefined until the
host has written the maps and cleared the histograms (see Host rules).

Each asynchronously reset register belongs to one of four reset domains, and
recovery and removal are checked for all of them in both modes at both
corners. The result is kept with the runs as ``runs/recovery_removal.rst``.

==========  ==================================  =====================================
Domain      Reset source                        Release
==========  ==================================  =====================================
Chip        ``core_rst_n`` through              two ``core_clk`` edges after the pin
            ``u_core_reset_sync``
Link A, B   ``core_rst_n`` through the link's   two edges of the link clock, and the
            own ``reset_sync``                  link monitor then holds the data path
SPI         ``spi_cs_n`` high, or the chip      asynchronous, at ``spi_cs_n`` falling
            reset
==========  ==================================  =====================================

Link stop and restart
=====================

A front end that is power-cycled stops its forwarded clock, and the part
handles that on its own. The core sees no activity on the link for 16 core
cycles, holds that link's data path and flushes its FIFO. Every tag that was
received and not merged is counted as lost. The other link, the maps, the
thresholds, the histograms and the counters are not touched. ``STATUS``
shows ``LINK_x_CLOCK_OK`` low and ``LINK_x_HELD`` high during the hold.

When the clock returns, the monitor waits for 16 core cycles of steady
activity and then releases the link, link side first. Until the link's first
tag, the other link issues its tags only up to a bound ``LATENCY_BOUND`` cycles
behind its own time, so that the first tags of the restarted link are not
late. A restarted link is back in service, with one of its tags merged
normally, within 1 us of its first clock edge when both links' tags reach the
merge at equal corrected times. The bench measures this in its restart run,
and the README gives the figure. The specification (Link stop and restart)
gives the budget and the cases that take longer.

The front end must keep its clock stopped for at least 1 us and may send a
first beat on the very first edge after a restart. The host can also hold a
link with ``LINK_x_RESET`` in ``CONTROL``, which behaves like a stop without
the stop pulse.

SPI access
==========

The host uses SPI mode 0 at up to 25 MHz, with ``spi_sclk`` low when idle. The
frame format and the timing table at our pins are in the interface document
(SPI). The board must keep the skew between ``spi_sclk`` and the other SPI
lines inside that table, because the constraints time MOSI and CS_N against
SCLK at our pins (within 16 ns of the falling launch edge) and MISO against the
host's capture (valid 15 ns after SCLK falling).

The SPI bit counter and shift register are cleared while ``spi_cs_n`` is high
and leave that reset asynchronously when it falls. That release is timed as
recovery against the first rising edge of SCLK. A host that drops CS_N half a
period before the first edge leaves at least 4 ns between CS_N at our pin and
that edge at 25 MHz, and a slower SCLK leaves more.

Host rules
----------

The host must:

* Keep ``spi_cs_n`` high for at least 40 ns between frames, and raise it no
  sooner than 20 ns after the last rising edge of SCLK.
* Write every map word of a page before the page is used, and set
  ``MIN_OFFSET_x`` to at most the least enabled offset of its link, with no
  enabled offset more than 220 ns above it (specification, Reorder depth).
  ``MIN_OFFSET_x`` is changed only while its link is held, or while no tag of
  the link is in flight. After lowering it by D LSB the link stays idle for
  D / 1000 more core cycles.
* Choose ``SWAP_DELAY`` larger than the front ends' latency difference plus
  the offset spread and below 20 us, so that the swap time falls in a gap
  between shot windows.
* Write ``WINDOW_LENGTH``, ``BIN_SHIFT`` and ``MARKER_LINK`` while no shot is
  open, and keep the sum given in the specification (Expiry) below 4096.
* Write the current ``MARKER_LINK`` and link reset bits along with any command
  bit in ``CONTROL``.
* Clear the histograms with ``HIST_CLEAR`` after power-up and wait for
  ``CLEAR_BUSY`` to fall (1024 core cycles), because their contents are
  undefined until then.
* Clear the counters only at a quiet point, because an increment in the
  clearing cycle is lost.

A write takes effect in the core within 10 core cycles of rising edge 56.
Reads have no side effects, and every read, histogram words included, is
answered inside its eight dummy cycles at any SCLK rate up to 25 MHz. Where a
read or write can meet the data path on one resource, the interface document
gives the outcome (Outcomes of simultaneous requests).

Decision port
=============

The controller samples ``dec_valid`` and ``dec_data`` on the rising edge of
``dec_clk``. With D the time a word starts at the pins and E the rising edge
of ``dec_clk`` that samples it, the controller's window of 4.0 ns before to
1.0 ns after E gives

  −9.0 ns ≤ D − E ≤ −4.0 ns

or −8.95 to −4.3 ns with the clock uncertainty. The inversion of ``core_clk``
alone gives about −4.7 ns. The flow takes ``dec_clk`` from the net that feeds
the decision registers' leaf buffers and adds about 1.8 ns of delay after the
inversion, which centres D − E near −6.5 ns.

For example, with D − E = −6.5 ns a word is stable at the controller from
6.5 ns before the sampling edge to 3.5 ns after it, so the controller's 4.0 ns
setup and 1.0 ns hold each have 2.5 ns to spare. The board must match the
trace lengths of ``dec_clk`` and the nine data and valid lines, so that the
window at the controller's pins equals the window at ours. The measured D − E
at both corners comes from the decision window check of the final layout.

The ``dec_clk`` pad's input is driven by the stretch gate of the
specification's Decision clock section, so that the pin stays high for at
least 40% of the cycle into 10 pF at every corner. The rising edge E comes
from the gate's undelayed input, and the constraints time only that input.
The falling edge comes a delay cell later than the timer shows, so the
``dec_clk`` falling arc of the hand-off Liberty views is early by about
0.6 ns at the slow corner and 0.25 ns at the fast one. No check of ours uses
that edge, and a controller that samples on it must allow for this.

A decision set is eight words on consecutive cycles, sites 0 to 7 first. The
first word reaches the pins at most 5 core cycles after the merge passes the
window's end, when no earlier set is being sent.

Scan test
=========

Every register is an ``sg13g2_sdfrbpq`` in one of four chains. The lengths
below are those of the current RTL after placement.

=====  ================================  =====  ==========================================
Chain  Ports                             Flops  Clock trees, in shift order
=====  ================================  =====  ==========================================
0      ``scan_in[0]``, ``scan_out[0]``   1,194  ``core_clk``
1      ``scan_in[1]``, ``scan_out[1]``   1,194  the SPI tree, then ``core_clk`` through
                                                a lockup latch
2      ``scan_in[2]``, ``scan_out[2]``   1,194  the link A tree, then ``core_clk``
                                                through a lockup latch
3      ``scan_in[3]``, ``scan_out[3]``   1,195  the link B tree, then ``core_clk``
                                                through a lockup latch
=====  ================================  =====  ==========================================

The spare flops (``spare_*_sdff_1``) are on no chain.

The tester runs the test like this:

1. Set ``test_mode`` to 1 and keep it there for the whole test. The link and
   SPI domains then run on ``core_clk``, and every asynchronous reset follows
   ``core_rst_n`` directly.
2. Hold ``core_rst_n`` high, or pulse it low to clear every register at once.
3. Set ``scan_en`` to 1 and shift at most 25 MHz on ``core_clk``. A load
   takes 1,195 cycles, the length of the longest chain, or 47.8 us at
   25 MHz. Every clock gate is open while ``scan_en`` is 1.
4. Set ``scan_en`` to 0 for the capture cycles, then shift the response out
   while the next pattern shifts in.

The shift constraints give ``scan_in``, ``core_rst_n`` and the link, CS_N
and MOSI inputs a delay of 0 to 16 ns after the ``core_clk`` rising edge, and
``scan_out`` and the decision outputs 16 ns of setup and 0 ns of hold at the
tester against that edge. ``spi_miso`` changes on the falling edge, so it is
timed against that edge instead. The ``link_x_clk`` and ``spi_sclk`` pins are
ignored while ``test_mode`` is 1.
Only shift is a timed mode. Capture with ``scan_en`` low and ``test_mode``
high has no constraint file of its own. There is no BIST, and the SRAMs are not
in a chain.

Spare cells
===========

The layout holds 59 groups of spare cells for a later fix in metal only:
53 on a 220 um grid over the core, one in the link A region, four along the
link B pins and one in the SPI logic. Each group is ``spare_REGION_NN`` (for
example ``spare_core_07``) and holds two ``sg13g2_inv_1``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, and one each of
``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
``sg13g2_buf_2``, ``sg13g2_sdfrbpq_1`` and ``sg13g2_slgcp_1``, named
``spare_REGION_NN_KIND_K``. Every input, the flop's clock and reset
included, is tied low through the group's four ``sg13g2_tielo`` cells
(``spare_REGION_NN_tie_K`` on nets ``spare_REGION_NN_low_K``), and every
output is open. The gates, ties and tie nets are dont_touch, so a fix must
clear dont_touch on what it rewires. The spare flop's clock comes from a
leaf net of its region's tree that has fewer than eight sinks, or from the
group's buffer as a new leaf; some groups have no such leaf within 100 um,
so a fix states the clock wire and the skew it adds. The spares are on no
scan chain.

Supplies
========

The core runs at 1.2 V (1.08 to 1.32 V) and the pad ring at 3.3 V (3.0 to
3.6 V). Every VDD and VSS pad feeds the TopMetal1 and TopMetal2 core ring,
and every side carries at least one pad of each supply.

======  =====  =====  =====  =====  =====  =================================
Supply  West   South  North  East   Total  Current
======  =====  =====  =====  =====  =====  =================================
VDD     1      1      3      2      7      core cells and SRAMs, see below
VSS     1      1      3      2      7      as VDD
IOVDD   1      1      2      2      6      pads and board loads, see below
IOVSS   1      1      2      2      6      as IOVDD
======  =====  =====  =====  =====  =====  =================================

The IOVDD and IOVSS pair at east slots 16 and 17 sits next to the decision
outputs, which switch ten 10 pF loads in one cycle.

Supply currents
---------------

``make signoff`` writes runs/supply_currents.rst with
``scripts/supply_currents.py``, from the sign-off power check's figures per
instance: the typical corner with the sustained workload's measured window.
That table gives the average VDD current (core cells and SRAMs at 1.2 V) and
the average IOVDD current (the pads, with their board loads, at 3.3 V), and
each shared over the supply pads. The pads' internal power is counted on
IOVDD, since their Liberty names no supply for it. The static IR drop on each
rail is the sign-off ``ir`` check's figure in the README.

It then writes runs/peak_current.rst with ``scripts/peak_current.py``: the
workload run on the final netlist (no delays) dumps every cell's pins for
100 core_clk cycles of the measured stretch, and OpenSTA reads each cycle's
power with the layout's typical-corner parasitics. It gives the lowest, mean and highest cycle's VDD
and IOVDD current. These are cycle averages at the typical corner: the current
at the clock edges within a cycle, and the figures at the slow and fast
corners, are not given.

Pad ring and pin order
======================

The committed pin order table (``flow/pin_order.csv``) has one row per pad
slot with the columns side, position, instance, cell and signal. Supply pads
have an empty signal. Every side has 22 slots at an 82 um pitch, counted left
to right on the north and south and bottom to top on the east and west.

=====  ===========================================================================
Side   Slots
=====  ===========================================================================
West   VDD, IOVSS, ``link_a_data[0]`` to ``[7]``, ``link_a_clk``,
       ``link_a_frame``, ``link_a_data[8]`` to ``[15]``, IOVDD, VSS
South  as west, for link B
North  ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[3]``, ``scan_out[0]`` to
       ``[3]``, ``core_rst_n``, ``core_clk``, then ten supply pads, of which the
       last seven face the keep-out
East   VSS, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
       ``dec_data[0]`` to ``[4]``, ``dec_clk``, ``dec_data[5]`` to ``[7]``,
       ``dec_valid``, then seven supply pads facing the keep-out, starting with
       the IOVDD and IOVSS pair of the decision outputs
=====  ===========================================================================

``scripts/pin_order.py`` reads the table and the placed pads of a database and
writes every pad's slot with the centres of its pad cell and bond pad, in um
from the die's lower-left corner, to ``runs/pin_order.csv``. It fails when a
pad's cell, side, signal or place along its side differs from the table, or
when a pad is missing from either. For example, the row of ``core_clk`` reads
``north,12,u_pad_core_clk,sg13g2_IOPadIn,core_clk`` followed by the two
centres.

Keep-out
========

The north-east corner of the core, from (1,544.64, 1,542.24) to
(2,094.72, 2,094.12) um, 550.08 x 551.88 um, is kept free for the process
monitor and its ESD clamp. It holds no cells, no rows and no wiring on Metal1
to Metal5. The TopMetal1 straps (vertical) and TopMetal2 straps (horizontal)
of the core grid cross it, 4 um wide at a 75.6 um pitch, and the core ring runs
just outside its north and east edges. The monitor can take VDD and VSS from those
straps. No signal of ours enters the area, and it has no pads of its own. The
14 pad slots in front of it carry supplies only.

Board loads
===========

The constraints and the sign-off assume the following at our pins. A board
that differs needs its own timing run.

==========================  ================================================
Item                        Assumed
==========================  ================================================
Output load                 10 pF on every output, ``scan_out`` included
Input transition            that of an ``sg13g2_buf_4`` driving the pad
Decision traces             ``dec_clk``, ``dec_valid`` and ``dec_data``
                            matched in length
Link inputs                 data and frame 0.5 to 5.0 ns after the forwarded
                            rising edge, board skew included
SPI inputs                  MOSI and CS_N within 16 ns of SCLK falling
Output pads                 ``sg13g2_IOPadOut16mA`` for the decision port and
                            MISO, ``sg13g2_IOPadOut4mA`` for ``scan_out``
==========================  ================================================

Front-end rules
===============

The design relies on these rules from each front end:

* Tags on one link are sent in non-decreasing raw timestamp order.
* Both front ends run on one time base, and a power-cycled front end resumes
  on it.
* A stopped link clock stays stopped for at least 1 us. It may restart with a
  first beat on its very first edge.
* The delay from a tag's timestamp to its arrival varies by no more than
  ``LATENCY_BOUND`` core cycles over both links together, jitter included.
  With the default of 100 the two front ends' delays can differ by up to
  1 us less their jitter (0.8 us with 0.2 us of jitter). A tag that arrives
  later than that can be dropped as late, and it is counted as lost; the
  merge goes on (specification, Lateness).
* The least offsets ``MIN_OFFSET_A`` and ``MIN_OFFSET_B`` can differ by any
  amount within their range. A difference of D LSB adds D / 1000 cycles to
  the wait of the link with the higher one beside a held link (specification,
  FIFO depth).
* The core clock is within 0.1% of the front ends' time base.
* (``LATENCY_BOUND`` + S_A + S_B) × the busier link's rate in tags per core
  cycle is at most 57. Here S_x is link x's spread in use, its largest
  enabled offset less ``MIN_OFFSET_x``, in core cycles of 1,000 LSB
  (``LATENCY_BOUND`` ≤ 70 at 50 Mtag/s with both spreads at 220 ns). This
  keeps a restart within 1 us (specification, Link stop and restart).
* A link carries at most 50 Mtag/s.

Hand-off views
==============

``make views`` builds every view from the final database into
``build/pontedera/views/``, and ``make gds`` streams the layout with seal ring
and fill.

=========================  ==========================================  =====================================
View                       File                                        Notes
=========================  ==========================================  =====================================
Layout                     ``pontedera_chip.gds``                      seal ring and metal fill included
Abstract                   ``pontedera_chip.lef``                      occupied layers bloated
Liberty, per corner        ``pontedera_chip_slow.lib``,                functional mode, from the extracted
                           ``_typ.lib``, ``_fast.lib``                 layout
Netlist                    ``pontedera_chip.v``                        core and pad fillers, corners,
                                                                       antenna diodes and bond pads left
                                                                       out
Netlist, physical          ``pontedera_chip_physical.v``               every cell, with supply pins
Parasitics, per corner     ``pontedera_chip_slow.spef``,               one extraction per corner
                           ``_typ.spef``, ``_fast.spef``
Constraints                ``pontedera_chip_func.sdc``,                the committed files as signed off
                           ``pontedera_chip_shift.sdc``
Pin order                  ``runs/pin_order.csv``                      generated from the final layout
Recovery and removal       ``runs/recovery_removal.rst``               per reset domain, mode and corner
=========================  ==========================================  =====================================

Each Liberty view is written in a session with only its own corner loaded, so
no view carries another corner's delays. It is written from the func
constraints less their ``set_driving_cell`` (``model_slow.sdc`` and the others
beside the views), since the model counts an input's driving cell into every
arc from that input: with it, the fast view's clock-to-output arcs read about
0.1 ns longer, and the board's driver would be counted twice. The kit has one OpenRCX model, so the
three SPEF files hold the same parasitics. Set ``::clock_tree_built`` to 1
before reading either constraint file, so that the clocks are propagated.

Status
======

The sign-off results, and any target not yet met, are in the README.
