================================
Pontedera-TTP integration notes
================================

Pontedera-TTP is a whole die on IHP SG13G2. The top cell is
``pontedera_chip``, a full pad ring around ``pontedera_core``, and the design
is implemented flat as one level. The die is 2,450 x 2,450 um and is set by
the pad ring, not by the core area. These notes cover what the board, the
front ends and the host software must do for it to work. The behaviour behind
the ports is in the specification, and the pins, protocols and registers are
in the interface document.

Hand-off views
==============

``make views`` builds every view from the final database, and ``make gds``
streams the layout with seal ring and fill. Everything lands in
``build/pontedera/``.

=========================  ==========================================  =====================================
View                       File                                        Notes
=========================  ==========================================  =====================================
Layout                     ``pontedera.gds``                           seal ring and density fill included
Abstract                   ``views/pontedera.lef``                     occupied layers bloated
Liberty, slow corner       ``views/pontedera_slow.lib``                1.08 V, 125 C, from the extracted
                                                                       layout
Liberty, typical corner    ``views/pontedera_typ.lib``                 as above
Liberty, fast corner       ``views/pontedera_fast.lib``                1.32 V, −40 C, as above
Netlist                    ``views/pontedera.v``                       fillers and bond pads left out
Parasitics                 ``views/pontedera.spef``                    from the final layout
Constraints, functional    ``views/pontedera_func.sdc``                as read with the clock trees built
Constraints, scan shift    ``constraints/shift.sdc``                   committed file, set
                                                                       ``::clock_tree_built`` to 1 before
                                                                       reading it
=========================  ==========================================  =====================================

Each Liberty view is written in a session with only its own corner loaded, so
no view carries another corner's delays.

Pin order and pad sides
=======================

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

The north-east corner of the core, 550.08 x 551.88 um, is kept free for the
process monitor and its ESD clamp. It has no cells and no wiring on Metal1 to
Metal5. The TopMetal1 and TopMetal2 grid crosses it.

Clocks and modes
================

==============  ==================================  ================================
Clock           Functional mode                     Scan shift
==============  ==================================  ================================
``core_clk``    100 MHz from the board              25 MHz from the tester
``link_a_clk``  100 MHz from front end A, may stop  replaced by ``core_clk``
``link_b_clk``  100 MHz from front end B, may stop  replaced by ``core_clk``
``spi_sclk``    up to 25 MHz, only during access    replaced by ``core_clk``
``dec_clk``     ``core_clk`` inverted and delayed   forwarded, not timed
==============  ==================================  ================================

The link and SPI clocks are asynchronous to ``core_clk`` and to each other.
The mode is set by two static pins, and each constraint file sets them by case
analysis:

=========  ==============  ============  ==========================================
Mode       ``test_mode``   ``scan_en``   Effect
=========  ==============  ============  ==========================================
func       0               0             every domain on its own clock
shift      1               1             every domain on ``core_clk``, every
                                         asynchronous reset taken straight from
                                         ``core_rst_n``, scan chains shifting
=========  ==============  ============  ==========================================

The board must tie ``test_mode`` and ``scan_en`` low in functional use. The
four scan chains run from ``scan_in[i]`` to ``scan_out[i]``.

Reset sequence
==============

The board must give this sequence at power-up and may repeat steps 2 to 4 at
any time:

1. Start ``core_clk`` and keep ``core_rst_n`` low.
2. Hold ``core_rst_n`` low for at least 40 ns, which is 4 core cycles and 4
   cycles of each link clock that is running.
3. Release ``core_rst_n``. The next SPI frame works if ``spi_cs_n`` falls
   after the release, and it may start in the first core cycle after it.
4. Each link is held until the core has seen its clock run for 16 cycles,
   about 260 ns from its first edge. Tags received before that are counted as
   lost.

The chip reset never clears the SRAMs, so the pixel maps and histograms keep
their contents over it.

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
inversion, which centres D − E near −6.5 ns. The board must match the trace
lengths of ``dec_clk`` and the nine data and valid lines, so that the window
at the controller's pins equals the window at ours. Every decision output
drives up to 10 pF.

Front-end rules
===============

The design relies on these rules from each front end:

* Tags on one link are sent in non-decreasing raw timestamp order.
* Both front ends run on one time base, and a power-cycled front end resumes
  on it.
* A stopped link clock stays stopped for at least 1 us. It may restart with a
  first beat on its very first edge.
* The delay from a tag's timestamp to its arrival varies by no more than
  ``LATENCY_BOUND`` core cycles. A tag that arrives later than that can be
  dropped as late, and it is counted as lost.
* A link carries at most 50 Mtag/s, and its data and frame arrive 0.5 to
  5.0 ns after its forwarded clock edge at our pins.

Host rules
==========

The host must:

* Use SPI mode 0 at up to 25 MHz, with ``spi_cs_n`` high for at least 40 ns
  between frames.
* Write every map word of a page before the page is used, and set
  ``MIN_OFFSET_x`` to at most the least enabled offset of its link, with no
  enabled offset more than 220 ns above it (specification, Reorder depth).
  ``MIN_OFFSET_x`` is changed only while its link is held or idle.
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

Status
======

The sign-off results, and any target not yet met, are in the README.
