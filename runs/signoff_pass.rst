Sign-off pass: the budgeted ECO round, SIGNOFF PASS
===================================================

The closing pass (runs/closing_pass.rst) ended with SIGNOFF OPEN on func
setup (-0.658 ns on three ``spi_mosi`` paths) and two capacitance pins. This
pass reran the ECO from the closing pass's routed database (``route.odb``,
unchanged: synthesis to detailed route are those of the closing pass) with
the stage of commit ``792ea89`` (func setup budget for the shift-hold cells,
the SPI test leg in buffer steps, electrical mending at 80% of each limit;
runs/eco.rst, R2-13 and R2-14), at 8 threads in ``build/pontedera``.

=====================  ==========  =================================================
stage                  time        result
=====================  ==========  =================================================
ECO round 1            about 47    budget 30 s, clock 43 s, repair 166 s, shift
                       min         19 s, route 2,517 s; 0 router violations,
                                   0 antennas
check of round 1       about 6     sign-off's parasitics, slack, clocks and
                       min         electrical checks: every item passed
finishing              584 s       room fill, finished and streamed
views                  111 s       layout, netlists, LEF; Liberty and SPEF per
                                   corner, one session each
sign-off run           about 59    SIGNOFF PASS, with ``--record``
                       min
own checks             about 14    all pass
                       min
=====================  ==========  =================================================

A second ECO round had started and was stopped during its reroute once the
check of round 1 had passed. ``eco.odb`` is round 1's database, copied by
hand; the committed ``make eco`` now starts every round with that check and
ends when it passes. Run at commit ``feec6b1`` in ``build/ecoloop`` from a
copy of the same routed database and the earlier stages' stamps (so that
only the ECO ran), it read ``route.odb`` as failing (setup -0.111 ns, shift
hold -0.359 ns, clock slew, shift port skew 1.225 ns, 16 capacitance and 10
slew pins), ran round 1 in 48 minutes, read its result as passing (83
items) and stopped. Its ``eco.odb`` and ``eco_1_clock.odb`` are equal byte for
byte to this pass's, and the check's figures are the same. From
``finish`` on, the run is ``make signoff`` at commit ``feec6b1``, whose flow
scripts are those of ``792ea89`` for the ECO and add the Liberty views
without ``set_driving_cell`` (``83a03fc``).

.. image:: img/signoff_pass.png
   :width: 420

The picture is the finished layout (``final.odb``) of this pass.

Sign-off
--------

``signoff run signoff/pontedera.toml -j 8 --record`` inside ``make
signoff``::

    SIGNOFF PASS pontedera: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The record check wrote 22 figures to runs/signoff.csv (not compared, since
the run records them). ``signoff/pending`` is empty. DRC passed every deck
with density (3,160 s), LVS compared 135,162 instances and 45,828 nets with
no fault, and routing, antennas, grid, macros, placement, structure,
crossings, equivalence, the RTL match, gatesim (24 of 24), coverage (98.3%
lines, 98.1% branches), mutants (27 of 30, 19 of 20), clocks, sdc,
constrained, exceptions, corners, power and IR drop passed.

Worst slack by mode and corner (ns), sign-off's extraction::

    setup/func   slow  0.142  access_address[1]/Q to response_data[21]/D
                 typ   1.692  fast 2.378  (spi_mosi to request_address[0]/D)
    hold/func    slow  0.197  response_data[16]/Q to map_wdata_a[28]/SCD
                 typ   0.109  fast 0.033  spi_data_1[18]/Q to spi_data_1[19]/SCD
    setup/shift  slow  4.853  typ 4.439  fast 4.198  scan_in[1] to miso_shift[10]/SCD
    hold/shift   slow  0.197  typ 0.109  fast 0.033  (the func hold paths)
    recovery     func slow 0.605 (spi_cs_n to mosi_shift[5]), shift slow 0.874
    removal      func fast 0.208 (spi_cs_n to miso_shift[31]), shift fast 0.334

The worst setup path at the slow corner, in short::

    Startpoint: u_core.u_registers.access_address[1]$_DFF_PN0_ (core_clk)
    Endpoint: u_core.u_registers.response_data[21]$_DFFE_PN0P_ (core_clk)
       3.401   clock at the launching register
       0.907    4.308 ^ access_address[1]/Q (sg13g2_sdfrbpq_2, 223 fF)
       0.994    5.302 ^ hold26675/X (sg13g2_dlygate4sd3_1)
       ...      five sg13g2_buf_1 of the placement's buffering, 0.38 to 0.68 ns
       1.143   11.691 ^ _47174_/Y (sg13g2_nand4_1, 100 fF)
      12.300   data arrival time
      12.443   data required time (clock at 12.884, uncertainty 0.3, CRPR 0.229)
       0.142   slack (MET)

A hold cell of the tree stage (0.99 ns) stands on this register's output
ahead of its 5 loads: the next setup margin on this path lies there.

Clocks::

    port_skew/shift/slow/core_clk  1.126 ns (at most 1.2), link B's
                                   data_captured[9] at 1.957, mean 3.082
    port_skew/func/slow/spi_sclk   0.878 ns (at most 1.2)
    clock slew (typical)           78.8 ps (at most 150)

Electrical: no capacitance, slew or fanout miss in either mode at any
corner.

IR drop (static, typical power of the sustained workload's window)::

    VDD  0.713% (8.56 mV) at clock_balance_171524328 (849.58, 1379.21) um
    VSS  0.628% (7.53 mV) at place16805 (1240.77, 1383.27) um

Power: 91.75 mW on ``test=workload,seed=1`` at the typical corner, 100% of
145,987 pins annotated.

Own checks
----------

Inside ``make signoff``, on ``final.odb`` with sign-off's SPEF files:

=====================  ================================================
check                  result
=====================  ================================================
clock tree             core_clk 2.839 to 3.373 ns at slow (skew 0.534),
                       1.285 to 1.500 ns at fast (0.215); link A 0.067
                       and 0.032, link B 0.028 and 0.024
decision window        D - E -7.876 to -5.427 ns (slow), -6.303 to
                       -5.035 ns (fast), inside -8.95 to -4.3 ns
recovery and removal   every timed check met, worst 0.227 ns (removal,
                       func, fast, SPI frame reset); runs/recovery_removal.rst
TopMetal2 spacing      0 places (TM2.bR)
utilisation            51.99% over the core less the keep-out
four-state run         every output known after reset
scan shift             four chains, every bit matched
restart (netlist)      439.1 ns worst, 30 restarts, no delays annotated
pin order              88 pads as listed; runs/pin_order.csv
supply currents        VDD 63.92 mA, IOVDD 4.56 mA (averages);
                       runs/supply_currents.rst
=====================  ================================================

core_clk skew rose from 0.469 ns (closing pass, after two rounds) to
0.534 ns against the own limit of 0.6 ns. Its cause was not traced; the
stopped second round's clock session read a spread of 0.561 ns on round 1's
result and would have buffered six early leaves. The SPI registers' spread
(1.194 ns at slow) is not limited: their port skew is judged by sign-off's
clocks check, which passed.
