Release 1.1 passes: global route, route, ECO and sign-off
=========================================================

Two ``make signoff`` runs were started from an empty build folder on clean
checkouts of the 1.1 flow. The first stopped in its ECO and showed two faults
of the new tree; the second is the release layout.

First pass (commit fe3cd61)
---------------------------

The first pass ran to the ECO in 63 minutes (synthesis to detailed route).
Its tree stage was the one recorded as run G in runs/tree_1.1.rst.

==============================  ===================  ===================
global route, slow corner       release 1.0          first 1.1 pass
==============================  ===================  ===================
setup before repair             -1.605 ns            -0.967 ns
setup after repair              -0.135 ns            -0.090 ns
hold after repair (slow, fast)  0.069, 0.001 ns      0.012, -0.002 ns
wire length                     3,321,295 um         3,135,499 um
routed nets                     45,153               39,200
overflow                        0                    0
==============================  ===================  ===================

The 1.0 figures are from its closing flow's global route log. Detailed
routing ended with 0 violations after two antenna rounds (2,311 s).

The ECO's first step runs sign-off's parasitics, slack, clocks and
electrical checks on the routed database. They read:

::

    setup/func/slow   -0.11551 ns  access_address[1] to response_data[5]
    hold/func/fast    -0.015369 ns spi_data_1[6] to u_hist_0 B_DIN[6]
    clocks: slew/func/typ_1p20V_25C (729.15 ps (at most 150),
      u_core.u_spi_target.miso_shift[24]$_DFF_NN0_/CLK; 56 of 4778 pins over)
    electrical: fanout ... _65444_/Y 32 (at most 8),
      clkbuf_0_u_core.spi_sclk_int/X 16 (at most 8)
    port_skew/func/slow_1p08V_125C/spi_sclk  1.1277 ns (at most 1.2),
      miso_shift[24] at 2.769, mean 1.642

Setup, hold and the electrical near-misses are the ECO's normal work. The
clock faults were the tree step's. With only the tree roots listed, the tree
builder grew no tree below the SPI clock's inverter, so its 32 falling-edge
registers hung on one net (729 ps of slew, fanout 32, and the 1.128 ns port
skew), and it gave the SPI tree's root 16 loads. The tree step now lists the
inverter's output as a root and splits any tree net over 8 loads into groups
of 8 behind buffers (commit b1436dc).

The ECO round then stopped in its repair session::

    [ERROR GRT-0116] Global routing finished with congestion.
    violation type: Horizontal congestion
        srcs: net:eco_1_sram_in_14_net22542
        comment: capacity:0 usage:1 overflow:1
        bbox = (1396.8000, 1123.2000) - (1404.0000, 1130.4000)

The buffers that the ECO puts beside SRAM pins for slew and capacitance
still stood on the pins, inside the histogram bank's edge row of global
cells, when the repair's fresh global route ran, and that route took no pin
access. The ECO now places the new cells first, with every other cell held,
and takes pin access before that route, which only gives the resizer its
parasitics and so reports overflow instead of stopping (commit 8cce2de). Run
again on the first pass's routed database, the repair session reported two
global cells one over capacity and ended with setup 0.120 ns and hold
0.064 ns on global-route parasitics.
