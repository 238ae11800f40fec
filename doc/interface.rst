========================
Pontedera-TTP interface
========================

This is what the outside world sees of ``pontedera_chip``: its pins, the link,
decision and SPI protocols, and the register map. ``pontedera_core`` has the
same ports without the pads. Behaviour behind the ports (time order, windows,
resets) is given in the specification.

Ports
=====

Timing is at our pins, in functional mode unless noted. Every output drives
10 pF.

================  ===  =====  =====================  ==============================
Port              Dir  Width  Pad side               Timing at the pins
================  ===  =====  =====================  ==============================
``core_clk``      in   1      north, middle          100 MHz in functional mode, 25
                                                     MHz in shift
``core_rst_n``    in   1      north, middle          asynchronous, active low,
                                                     released synchronously per
                                                     domain
``link_a_clk``    in   1      west, group middle     100 MHz within 100 ppm,
                                                     duty 40 to 60%,
                                                     asynchronous, may stop
``link_a_frame``  in   1      west                   0.5 to 5.0 ns after the
                                                     ``link_a_clk`` rising edge
``link_a_data``   in   16     west                   as ``link_a_frame``
``link_b_clk``    in   1      south, group middle    100 MHz within 100 ppm,
                                                     duty 40 to 60%,
                                                     asynchronous, may stop
``link_b_frame``  in   1      south                  0.5 to 5.0 ns after the
                                                     ``link_b_clk`` rising edge
``link_b_data``   in   16     south                  as ``link_b_frame``
``dec_clk``       out  1      east, group middle     100 MHz, forwarded from
                                                     ``core_clk``
``dec_valid``     out  1      east                   valid from 4.0 ns before to
                                                     1.0 ns after the ``dec_clk``
                                                     rising edge
``dec_data``      out  8      east                   as ``dec_valid``
``spi_sclk``      in   1      east                   up to 25 MHz, runs only during
                                                     an access, low when idle
``spi_cs_n``      in   1      east                   within 16 ns of the host's
                                                     launch edge (SCLK falling)
``spi_mosi``      in   1      east                   as ``spi_cs_n``
``spi_miso``      out  1      east                   valid within 15 ns of SCLK
                                                     falling
``test_mode``     in   1      north, west of middle  static, 0 in functional mode
``scan_en``       in   1      north, west of middle  static 0 in functional mode;
                                                     in shift 0 to 16 ns after
                                                     ``core_clk``
``scan_in``       in   4      north, west of middle  in shift 0 to 16 ns after the
                                                     ``core_clk`` rising edge
``scan_out``      out  4      north, west of middle  in shift valid within 16 ns of
                                                     the ``core_clk`` rising edge
================  ===  =====  =====================  ==============================

The supply pads (VDD, VSS, IOVDD, IOVSS) are not signal ports.

During a chip reset ``dec_valid``, ``dec_data`` and ``spi_miso`` are 0, and
``dec_clk`` keeps toggling with ``core_clk``. ``scan_out`` follows the last
register of its chain and has no meaning in functional mode.

Link
====

Each front end sends 16-bit beats, one per rising edge of its forwarded clock.
A tag (fields in the specification) takes two beats.

======  =========  ============================================================
Beat    ``frame``  ``data[15:0]``
======  =========  ============================================================
first   1          tag[31:16]: pixel, marker, timestamp[23:16]
second  0          tag[15:0]: timestamp[15:0]
idle    0          ignored (no first beat pending)
======  =========  ============================================================

The second beat is the beat right after the first. A beat with ``frame = 0``
and no first beat pending is idle. A first beat while one is already pending
starts the tag again, and the earlier half is discarded without being counted,
because it was never received.

Example. Pixel 69, photon, timestamp 0x001234 is tag 0x8A001234. The front
end sends ``frame = 1``, ``data = 0x8A00`` and then ``frame = 0``,
``data = 0x1234``. The tag is received at the second edge.

A front end must:

* send its tags in non-decreasing raw timestamp order,
* keep its clock stopped for at least 1 us whenever it stops it (a power
  cycle), and
* resume on the shared time base after a restart. It may send a first beat on
  the very first edge.

At most 50 Mtag/s can be sent on one link.

Decision port
=============

A decision set is eight words on consecutive core cycles while ``dec_valid``
is 1. Word k carries sites 8k to 8k+7, with site 8k on ``dec_data[0]``, and a
1 means bright. Sites 0 to 7 come first. Between two sets ``dec_valid`` is 0
for at least one cycle, and while it is 0 ``dec_data`` is 0. The controller
samples on the rising edge of ``dec_clk``.

======  =============  ========================================================
Cycle   ``dec_valid``  ``dec_data``
======  =============  ========================================================
0       1              sites 7 to 0
1       1              sites 15 to 8
k       1              sites 8k+7 to 8k
7       1              sites 63 to 56
8       0              0
======  =============  ========================================================

SPI
===

Frames
------

SPI is mode 0 (SCLK low when idle, MOSI sampled on the rising edge). A frame
runs while ``spi_cs_n`` is low, MSB first.

================  =========================  ==================================
Rising edges      Field                      Notes
================  =========================  ==================================
1 to 8            command                    bit 7 = 1 read, 0 write; bits 6:0
                                             ignored
9 to 24           word address [15:0]
25 to 56 (write)  write data [31:0] on MOSI  the write takes effect after edge
                                             56
25 to 32 (read)   dummy                      MOSI ignored, MISO 0
33 to 64 (read)   read data [31:0] on MISO   MOSI ignored
================  =========================  ==================================

A write frame has 56 rising edges and a read frame 64. On a read, data bit i
is driven after the falling edge that follows rising edge 32 + (31 − i), so
the host samples it at rising edge 33 + (31 − i). MISO is 0 outside the data
phase. It returns to 0 after the falling edge that follows edge 64, or when
CS_N rises. Edges after the last one of a frame are ignored until CS_N rises.

A write reaches the core registers within 10 core cycles of rising edge 56. A
frame cut short by CS_N rising is dropped whole. Reads have no side effects.
The read request crosses into the core at rising edge 24, and the answer is
taken for MISO at the falling edge after rising edge 32. The value returned is
the one held at some core cycle between rising edges 24 and 31. A read that the
core could not answer in time would shift out zeros, which the specification's
read budget rules out at every SCLK rate up to 25 MHz.

Example. Reading ``STATUS`` sends 0x80, then 0x0002, then eight dummy cycles,
and the host clocks in 32 bits on MISO, 64 rising edges in all.

Timing
------

All times are at our pins.

======================================  =====  =====
Parameter                               Min    Max
======================================  =====  =====
SCLK period                             40 ns
SCLK high time and low time             20 ns
MOSI and CS_N valid after launch edge          16 ns
MOSI and CS_N held after launch edge    0 ns
MISO valid after SCLK falling                  15 ns
MISO held after SCLK falling            0 ns
Last SCLK rising edge to CS_N rising    20 ns
CS_N high between frames                40 ns
======================================  =====  =====

The host's launch edge is SCLK falling. For the fall of CS_N it is half a
period before the first rising edge.

The SPI bit counter and shift register are cleared while CS_N is high, and
leave that reset asynchronously when CS_N falls. Their first clock is the first
SCLK rise, at least 4 ns after CS_N arrives.

Register map
============

Addresses are 16-bit word addresses, and every register is 32 bits. Unlisted
addresses read 0 and ignore writes. Writes to read-only addresses are
ignored. Bits not listed read 0 and ignore writes.

================  =====================  ======  ================================
Address           Name                   Access  Contents
================  =====================  ======  ================================
0x0000            ``ID``                 RO      0x50545450
0x0001            ``CONTROL``            RW      marker link, one-shot commands, link resets
0x0002            ``STATUS``             RO      link, swap and clear status
0x0003            ``WINDOW_LENGTH``      RW      window after a marker
0x0004            ``BIN_SHIFT``          RW      histogram bin width
0x0005            ``LATENCY_BOUND``      RW      front-end latency bound
0x0006            ``MIN_OFFSET_A``       RW      least offset of link A
0x0007            ``MIN_OFFSET_B``       RW      least offset of link B
0x0008            ``SWAP_DELAY``         RW      page swap delay
0x0010 + k        ``THRESHOLD_k``        RW      thresholds of sites 8k to 8k+7, k = 0 to 7
0x0020            ``RECEIVED_A``         RO      link A counter
0x0021            ``MERGED_A``           RO      link A counter
0x0022            ``LOST_A``             RO      link A counter
0x0023            ``REJECTED_A``         RO      link A counter
0x0028            ``RECEIVED_B``         RO      link B counter
0x0029            ``MERGED_B``           RO      link B counter
0x002A            ``LOST_B``             RO      link B counter
0x002B            ``REJECTED_B``         RO      link B counter
0x0030            ``SHOTS``              RO      closed shots
0x0031            ``DECISIONS_DROPPED``  RO      dropped decision sets
0x1000 to 0x10FF  ``MAP_A``              RW      pixel map of link A
0x1100 to 0x11FF  ``MAP_B``              RW      pixel map of link B
0x2000 to 0x27FF  ``HIST``               RO      hist[site][bin], 0x2000 + 32 × site + bin
================  =====================  ======  ================================

CONTROL
-------

====  ==================  ===========  =====  =================================
Bits  Field               Access       Reset  Meaning
====  ==================  ===========  =====  =================================
[0]   ``MARKER_LINK``     RW           0      link whose markers open shots (0
                                              = A, 1 = B)
[1]   ``SWAP_ARM``        W1, reads 0  0      arm a page swap
[2]   ``HIST_CLEAR``      W1, reads 0  0      start a histogram clear sweep
[3]   ``COUNTERS_CLEAR``  W1, reads 0  0      zero all ten counters
[4]   ``LINK_A_RESET``    RW           0      hold link A while 1
[5]   ``LINK_B_RESET``    RW           0      hold link B while 1
====  ==================  ===========  =====  =================================

A write to ``CONTROL`` also writes ``MARKER_LINK`` and both link resets, so the
host writes their current values along with a command bit. Several command
bits in one write act independently.

STATUS
------

All fields are read-only.

====  ===================  =====  =============================================
Bits  Field                Reset  Meaning
====  ===================  =====  =============================================
[0]   ``LINK_A_ACTIVE``    0      link A active (specification, Horizon)
[1]   ``LINK_B_ACTIVE``    0      link B active
[2]   ``LINK_A_CLOCK_OK``  0      activity edges of link A seen within the last
                                  16 core cycles
[3]   ``LINK_B_CLOCK_OK``  0      as for link A
[4]   ``SWAP_PENDING``     0      a swap is armed and not yet done on both
                                  links
[5]   ``PAGE_A``           0      map page in use on link A
[6]   ``PAGE_B``           0      map page in use on link B
[7]   ``CLEAR_BUSY``       0      histogram clear sweep running
[8]   ``LINK_A_HELD``      1      link A held, from the start of the hold until
                                  its core side leaves it
[9]   ``LINK_B_HELD``      1      as for link A
====  ===================  =====  =============================================

Configuration
-------------

=================  =========  ===============  ================================
Register           Bits       Reset            Meaning
=================  =========  ===============  ================================
``WINDOW_LENGTH``  [23:0]     50,000 (500 ns)  window after a marker, in LSB
``BIN_SHIFT``      [4:0]      10               bin = (t − M) >> shift; values
                                               above 19 read back as written
                                               and act as 19
``LATENCY_BOUND``  [15:0]     100 (1 us)       front-end latency bound in core
                                               cycles
``MIN_OFFSET_A``   [16:0]     0                least offset of link A, signed,
                                               in LSB; reads back zero-extended
``MIN_OFFSET_B``   [16:0]     0                as ``MIN_OFFSET_A`` for link B
``SWAP_DELAY``     [23:0]     300,000 (3 us)   swap time after the marker
                                               link's next marker, in LSB
``THRESHOLD_k``    [4j+3:4j]  0x11111111       threshold of site 8k + j, 4 bits
                                               each; every site resets to 1
=================  =========  ===============  ================================

``MIN_OFFSET_x`` must not exceed any enabled offset of its link in the page in
use. It is changed only while its link is held, or while no tag of the link is
in flight. After lowering it by D LSB the link stays idle for D / 1000 more
core cycles, because the other link may already have issued tags up to the
old horizon or idle bound. Raising ``LATENCY_BOUND`` by N cycles lowers both
idle bounds by N × 1000 LSB, so it follows the rule for lowering both least
offsets by that much.

Counters
--------

The ten counters are 32-bit, wrap, and are read-only. What each one counts is
given in the specification (Loss accounting).

Pixel map
---------

Word {page, pixel} of ``MAP_x`` is at 0x1000 (A) or 0x1100 (B) plus
128 × page + pixel.

=======  ========  ============================================================
Bits     Field     Meaning
=======  ========  ============================================================
[5:0]    site      qubit site 0 to 63
[22:6]   offset    signed skew offset in LSB, two's complement
[23]     enable    0 drops the pixel's photons as rejected
[31:24]  reserved  stored and read back as written
=======  ========  ============================================================

The maps are SRAM and are neither reset nor cleared. The host writes every
word of a page before the page is used.

Outcomes of simultaneous requests
=================================

Wherever two requests can meet on one address or resource, the outcome is
fixed below, or the order is stated to be free. A bench must accept either
outcome where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - SPI map access against the corrector's reads of the same map
     - The SPI access takes a cycle in which the corrector does not read. After
       16 cycles of waiting it stalls that corrector for one cycle. Both
       complete and no tag is lost. Accesses are served while the link is
       held.
   * - SPI map write and a corrector read of the same word in adjacent cycles
     - The tag sees the old or the new word (order free). The single port
       rules out the same cycle.
   * - SPI histogram read against updates
     - The read takes a cycle in which the bank's update is idle or goes to
       the other bank. After 16 cycles of waiting it stalls the accumulator
       input for one cycle. No update is lost.
   * - SPI histogram read and an update of the same word
     - The read returns the value before or after that update (order free).
   * - ``HIST_CLEAR`` against updates and reads
     - Updates already in the read-modify-write pipeline complete before the
       sweep writes its first word. Updates for photons issued while
       ``CLEAR_BUSY`` is 1 are not made. A read requested while ``CLEAR_BUSY``
       is 1 returns 0. A read requested in the cycle the sweep starts or ends
       returns the value before or after that edge (order free).
   * - ``HIST_CLEAR`` while ``CLEAR_BUSY`` is 1
     - Ignored. The running sweep finishes.
   * - Page swap during traffic
     - Each link switches for tags with raw time ≥ swap_time, so every shot
       uses one page. Map writes to either page go on during the swap, with
       the per-word outcome above.
   * - ``SWAP_ARM`` while ``SWAP_PENDING`` is 1
     - Ignored.
   * - Both link resets together (one ``CONTROL`` write, or both clocks
       stopping)
     - Each link is held, flushed, counted and released on its own. While
       neither link is active the frontier is invalid, and an open shot
       closes and sends its decisions.
   * - ``LINK_x_RESET`` and a stop of the same link's clock
     - The hold lasts while either is present. The release needs 16 core
       cycles of activity and ``LINK_x_RESET`` = 0. Only the stop pulses the
       frame clear.
   * - A hold starting at the edge a staged tag is written
     - The tag is written or dropped and counted as lost, never both (order
       free).
   * - ``LINK_x_RESET`` set while the link is sending
     - FIFO writes stop 2 to 3 link edges after the hold starts. A tag written
       in those edges is either flushed and counted as lost, or read after the
       release and counted as received and then merged or rejected (order
       free). Every tag is counted once.
   * - One link held, or released from a hold, while the other link is
       sending
     - Until the released link's first insert, the other link issues heads
       only up to the released link's idle bound, ``LATENCY_BOUND`` cycles
       behind its own reference time, and the frontier takes the same bound.
       The other link's tags are delayed, not lost, and the released link's
       first tags within the latency bound are merged normally.
   * - Chip reset during an SPI access
     - The access is dropped. The host raises CS_N before it sends another
       edge, and the first frame whose CS_N falls after ``core_rst_n`` rises
       works.
   * - Write to a counter that is counting
     - The write is ignored and counting goes on.
   * - ``COUNTERS_CLEAR`` against increments
     - All ten counters are zeroed in one core cycle. An increment in that
       cycle is lost (clear wins). Earlier and later increments count
       normally.
   * - SPI read of a counter against an increment
     - The value before or after the increment (order free).
   * - Two heads with equal times at the merge
     - Round-robin. The pointer moves past the link of every grant, tie or
       not, so the link that was not granted last wins the next tie.
   * - A shot closing while a decision set is being sent
     - The new set queues, one deep. A close while one set is queued drops
       the newest set and counts ``DECISIONS_DROPPED``.
   * - A marker of the marker link issued while a shot is open
     - The open shot closes and the new one opens in the same cycle.
   * - A threshold write against a shot close
     - The compare uses the old or the new threshold (order free).
   * - A write to ``WINDOW_LENGTH``, ``BIN_SHIFT`` or ``MARKER_LINK`` during
       traffic
     - The new value applies from the cycle it reaches the core. A shot open
       at that time may see either value (order free), so the host writes
       them while no shot is open.
