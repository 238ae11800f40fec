First full pass: routed layout through the whole sign-off
==========================================================

This pass takes the clock-tree and global-route databases of runs/cts.rst and
runs/route_grt.rst (RTL of commit ``37a6e32``, FIFO A at mid-height, the
tree without its shift session or balancing) through detailed routing, the
finishing stage and a whole ``signoff run signoff/pontedera.toml`` in both
modes at all three corners. Global route had read -1.261 ns after repair, so
detailed routing was forced (``ROUTE_FORCE=1``) to get the first figures of
every layout check. It is not the frozen RTL (see runs/frozen_pass.rst).

Routing and finishing
---------------------

The route stage, now separate from global route, took 33 minutes for the
first detailed route at 8 threads (0 violations after the third
optimisation), found 15 antenna nets, and cleared them in one round of repair
and a 10-minute detailed route::

    router violations        0
    antenna nets after route 15
    antenna repair rounds    1
    antenna violations       0

The ECO stage ran with ``ECO_SKIP=1`` and only measured the extracted slack
(slow setup -1.794 ns, TNS -338 ns; hold -0.026 ns slow and -0.097 ns fast,
with the flow's nominal extraction). The finishing stage took 671 s, with the
kit's metal fill and the project's tiled fill for Activ and GatPoly.

.. image:: img/first_route.png
   :width: 420

Sign-off
--------

``signoff run signoff/pontedera.toml -D layout=build/first -j 6``, from a
checkout of that RTL:

=============  ========  ===============================================================
check          verdict   worst item
=============  ========  ===============================================================
design, bench  pass      17 of 17 bench items
coverage       pass      lines and branches over 90%
mutants        pass      27 of 30, 19 of 20
gatesim        pass      every run on the synthesised and the final netlist
size, equiv    pass      final netlist proved equal to the synthesised one
rtl            pass      final netlist matches the RTL
structure      fail      the scan lockup latch ``scan_lockup_1_1`` not listed
crossings      fail      330 crossings with no entry
placement      pass
macros, grid   pass
routing        fail      62 port pins on TopMetal2 (the bond pads), above Metal5
antenna        pass
power          pass      82.6 mW, sustained workload's window
ir             pass      VDD 0.64%, VSS 0.59% (limit 3%)
goals          pass      die area 6,002,500 um2, bench figures
lvs            pass      22 of 22 items
drc            fail      13 density windows over the SRAMs (see below)
slack          fail      setup -2.705 ns (func, slow), register file's read path
electrical     fail      slew 268 ns on the scan enable net (4,744 SCE pins), and the
                         output pads' 10 pF board load over their Liberty limits
clocks         fail      clock-pin slew 466 ps at typical on 15 pins (limit 150 ps)
sdc            pass      also exceptions, constrained, corners and parasitics
=============  ========  ===============================================================

Timing misses by mode and corner::

    setup/func/slow      -2.705 ns, access_address[1] to response_data[19]; 758 of 9788 endpoints
    hold/func/typ        -0.027 ns, accumulator spi_data_2[30] to hist_0 B_DIN[30]; 2 endpoints
    hold/func/fast       -0.060 ns, link_b_monitor.held to link_b_corrector.queue_valid[1]; 39 endpoints
    removal/shift/slow   -0.611 ns, core_rst_n to u_core_reset_sync.stage2/RESET_B; 2 endpoints
    hold/shift/slow      -1.036 ns, link_a_receiver.dropped_gray[4] to its synchroniser; 141 endpoints

The shift-mode misses are the classes of runs/tree_repair.rst, which this
older tree did not yet fix. The setup miss is 0.9 ns worse than the flow's own
extraction (-1.794 ns), since sign-off extracts with the maximum RC at the
slow corner, which the flow's nominal rules do not.

The kit's DRC (front end, wells, back end and the extra decks) left 13
density windows of 800 um: ``M2Fil.h`` 4, ``M3Fil.h`` 3, ``M4Fil.h`` 1 and
``M5Fil.h`` 5, all in the column of windows over the SRAMs at x = 800 um,
under 25% where no fill may go into the macros. Activ and GatPoly pass their
density with the project's fill (38.1% and 17.5% on a layout of the same
floorplan). The 1,062 ``Pad.fR`` markers, where a bond pad meets its I/O
cell, lie inside the kit's cells and are not counted. The run ended::

    SIGNOFF FAIL pontedera (not signed off): 22 passed; failed: structure,
    crossings, routing, drc, slack, clocks, electrical, record

``record`` failed because runs/signoff.csv had no row yet.

What followed
-------------

The lockup latch and the crossings are now listed in the sign-off
configuration with a reason each; the port pins moved to the bond pads'
Metal5; the scan enable and test_mode nets are repaired during placement;
the output pads' pins are held to their delay tables; the ECO stage reads
its extraction back from SPEF and keeps the router's patches (an earlier
database had lost them and showed 9,637 minimum-area faults). The pad exit
rule and the density windows over the SRAMs are open.
