Closing pass: the frozen RTL through the ECO rounds and the room fill
=====================================================================

The flow of commit ``5eb42a2`` ran ``make signoff`` in ``build/pontedera``
from an empty folder (synthesis to route started at ``e5356e3``, whose stage
scripts up to the route are the same), at 8 threads: synthesis, floorplan,
scan, grid, placement, the tree's four sessions, global route, detailed
route, two ECO rounds (runs/eco.rst), the finishing stage with the room fill,
the hand-off views, the whole sign-off run with ``--record``, the own checks
and the supply-current table.

Through the tree the run repeated the frozen pass exactly: ``placed.odb`` and
``cts.odb`` are byte for byte those of ``build/pass4``, and global route read
the same slacks (-1.605 ns before repair, -0.135 ns after).

=====================  ==========  =================================================
stage                  time        result
=====================  ==========  =================================================
placement              219 s       as the frozen pass
clock tree             9 min       as the frozen pass
global route           544 s       -0.135 ns setup after repair
detailed route         2,577 s     0 violations, antennas cleared
ECO round 1            52 min      sign-off RC in: setup -0.111 ns, shift hold
                                   -0.359 ns; 26 leaf buffers, 1 SPI test-leg cell,
                                   37 + 29 reset-leg and 62 + 19 hold cells,
                                   77 electrical fixes, 254 cells repaired;
                                   route 2,876 s, 0 violations, 0 antennas
ECO round 2            47 min      sign-off RC in: setup -0.945 ns (spi_mosi);
                                   11 + 12 hold cells, 19 electrical fixes, 57 cells
                                   repaired; route 2,595 s, 0 violations, 0 antennas
finishing              8 min       room fill: 318,042 um2 of Metal2 in 62,116
                                   rectangles, finished and streamed
=====================  ==========  =================================================

.. image:: img/closing.png
   :width: 420

The picture is the routed layout after the second ECO round.

ECO rounds
----------

Round 1 on the routed database (sign-off's parasitics)::

    shift, routed          slow hold -0.359   fast hold -0.155
    core_clk sinks at slow: earliest 2.933 latest 3.572 spread 0.639
    core_clk buffers: 26 on early leaves, 1 for registers on inner nets
    SPI registers (124) in shift: 1.979 to 2.495, core mean 3.368
      + delay cell: 2.522 to 3.038
    reset-leg delay cells: 37, shift hold delay cells: 62
    shift, after the cells slow hold  0.175   fast hold  0.100
    func, sign-off RC      slow setup -0.111 (TNS -0.26)
    SRAM pins given a buffer: 62; electrical fixes: 77
    7 endpoints within 0.1 ns of a setup miss; largest global-route excess
      1.569 ns; setup margin 0.500 ns (the cap)
    func, after repair (GR) slow setup 0.477; 254 cells new or resized
    shift, after repair (placement RC): 29 reset-leg and 19 hold cells
    after ECO (nominal RC) slow setup -0.941

Round 2 on round 1's result::

    core_clk sinks at slow: earliest 3.052 latest 3.539 spread 0.487
    shift hold delay cells: 11
    func, sign-off RC      slow setup -0.945 (TNS -2.49)
    SRAM pins given a buffer: 15; electrical fixes: 19
    func, after repair (GR) slow setup 0.510; 57 cells new or resized
    shift, after repair (placement RC): 12 hold cells
    after ECO (nominal RC) slow setup -0.649

A sign-off check of round 2's result alone (``--only
parasitics,slack,clocks,electrical``) read setup -0.658 ns on 3 endpoints,
shift hold met, the clock checks met, and 2 capacitance pins over.

The func setup miss
-------------------

The worst path after round 1, on sign-off's parasitics at the slow corner::

    Startpoint: spi_mosi (input port clocked by spi_sclk)
    Endpoint: u_core.u_spi_target.request_address[0]$_DFFE_PN0P_
      16.000   36.000 v input external delay
       0.809   37.055 v u_pad_spi_mosi.u_cell/p2c (sg13g2_IOPadIn)
       0.190   37.246 v rebuffer27925/X (sg13g2_buf_16)
       ...     three delay cells of the tree's shift session, 0.62 to 0.65 ns each
       0.656   40.183 v eco_1_late_shift_hold_027991/X (sg13g2_dlygate4sd3_1)
       0.650   40.832 v eco_1_late_shift_hold_1528006/X (sg13g2_dlygate4sd3_1)
       0.659   41.492 v eco_1_late_shift_hold_1828009/X (sg13g2_dlygate4sd3_1)
      41.492   data arrival time
      40.547   data required time
      -0.945   slack (VIOLATED)

In func the MOSI input has 4.5 ns from its 16 ns budget after the falling
SCLK edge to the register's setup. In shift the same register takes core_clk
through the SPI clock mux, and MOSI may change right after the core_clk edge
(0 ns minimum delay), so hold needs the path to outlast the SPI registers'
clock latency in shift. Round 1's delay cell on the mux's test input (0.54 ns
at the slow corner, for the SPI registers' port skew in shift) lengthened that
latency, the shift sessions added delay cells on the MOSI paths, and the func
repair of round 2 took some out again; the shift session after it put them
back. The delay cell's slow-to-fast ratio (about 2.7) is above the clock
tree's (about 2.3), so a chain of them that meets hold at the fast corner
overruns the func budget at the slow one. A test-leg delay of about 0.2 ns,
just enough for port skew, leaves the MOSI window open; that change was not
run in this pass.

Sign-off
--------

``signoff run signoff/pontedera.toml --record`` inside ``make signoff``, on
the closing pass's GDS and database::

    SIGNOFF OPEN pontedera (not signed off): 27 passed; open: slack,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote 22 figures to runs/signoff.csv (its first row, so
nothing was compared). DRC passed every deck, density included (3,032 s);
the 1,062 markers where a bond pad meets its I/O cell lie inside the kit's
cells and are not counted. LVS, routing, antennas, grid, macros, placement,
structure, crossings, equivalence, the RTL match, gatesim (24 of 24),
coverage, mutants, clocks, sdc, constrained, exceptions, corners, power
(91.779 mW) and IR drop passed.

Worst slack by mode and corner (ns)::

    setup/func   slow -0.658  spi_mosi to spi_target.request_address[0]/D (3 endpoints)
                 typ   0.997  fast  1.916 (the same path)
    hold/func    slow  0.260  typ  0.136  fast 0.077
                 link_a_receiver.wr_ptr[2] to link A FIFO A_ADDR[2]
    setup/shift  slow  5.175  typ  4.634  fast 4.330  scan_in[1] to miso_shift[10]/SCD
    hold/shift   slow  0.260  typ  0.136  fast 0.077  (the func hold path)
    recovery     func slow 0.600, shift slow 0.527
    removal      func fast 0.226, shift fast 0.341

Electrical (open)::

    capacitance/func/slow: 2 pins over; place17664/X 366.5 fF (at most 300),
    u_core.u_link_a_corrector.map_rdata[8]$_DFF_PN0_/Q 303 fF (at most 300)

IR drop (static, typical power of the sustained workload's window)::

    VDD  worst 8.57 mV (0.71%), lowest point at (814.3, 1379.7) um
    VSS  worst 7.50 mV (0.63%)

Own checks
----------

Inside ``make signoff``, on ``final.odb`` with sign-off's SPEF files:

=====================  ================================================
check                  result
=====================  ================================================
clock tree             core_clk 2.920 to 3.390 ns at slow (skew 0.469),
                       1.330 to 1.528 ns at fast (0.198); link A 0.069
                       and 0.032, link B 0.031 and 0.023
decision window        D - E -7.870 to -5.460 ns (slow), -6.279 to
                       -5.053 ns (fast), inside -8.95 to -4.3 ns
recovery and removal   every timed check met, worst 0.248 ns (removal,
                       func, fast); runs/recovery_removal.rst
TopMetal2 spacing      0 places (TM2.bR)
utilisation            51.99% over the core less the keep-out
four-state run         every output known after reset
scan shift             four chains, every bit matched
restart (netlist)      439.1 ns worst, 30 restarts, no delays annotated
pin order              88 pads as listed; runs/pin_order.csv
supply currents        VDD 63.95 mA, IOVDD 4.56 mA (averages);
                       runs/supply_currents.rst
=====================  ================================================
