Placement: first full-size runs
===============================

Both runs start from the complete RTL at ``REORDER_DEPTH = 11`` and go through
``make place`` (floorplan, scan replacement, power grid, global placement with
scan stitching, repair and legal placement) at 4 threads. Timing is read at the
slow corner with ideal clocks, the func constraints, 5% derates and 0.3 ns of
setup uncertainty.

Run 1: one sizing pass
----------------------

The first run repaired electrical limits and made one sizing pass on the worst
path only. Setup missed the 5% bar (-0.5 ns) on the merge loop::

    worst slack max -0.674
    tns max -194.153
    u_core.u_link_b_reorder.head_time[5]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)  9.32  10.00  -0.67 (VIOLATED)

The path runs from a reorder-buffer output register through the merge's time
compare (2.5 ns), the pop decision and back into the output register's load
select. About 5.5 ns of it is chains of ``sg13g2_buf_1`` that ``repair_design``
builds under the pop nets, which carry about 150 loads each against the
library's fanout limit of 8. The logic itself is 14 gates deep.

Run 2: setup repair on every path, and the waiting rule
-------------------------------------------------------

The placement stage now runs ``repair_timing -setup`` over all violating paths,
which resizes those buffer chains. The RTL in this run also has the rule that a
link just released from its hold blocks the other link's issue until its first
insert (one more term in each pop condition).

================================  ============  ============
figure                            run 1         run 2
================================  ============  ============
setup WNS (ns)                    -0.674        -0.267
setup TNS (ns)                    -194.153      -4.863
hold WNS (ns, not repaired)       -0.595        -0.594
cells after synthesis             30,620        31,242
placed cell area (um2)            575,537       582,733
utilisation, core less keep-out   0.553         0.555
================================  ============  ============

The worst paths of run 2 are the decision outputs against ``dec_clk`` (-0.27 ns,
with the forwarded clock still ideal), the reorder buffer's ``earliest`` bound
(-0.24 ns), the sorter's site counters (-0.20 ns) and the SPI shift register's
recovery from ``spi_cs_n`` (-0.04 ns). All are within the specification's 5%
of the period at this stage; the clock tree stage repairs the rest.

.. image:: img/placed.png

The picture shows run 2: FIFO A and map A in the west band, FIFO B and map B
along the south, the two histogram banks facing each other with the
accumulator between them, and the north-east keep-out empty.

Not checked in these runs: hold (left for after the clock tree), routing
congestion beyond a trial global route of run 1 (16.9% usage, 3 overflows on
Metal5), and static IR drop.
