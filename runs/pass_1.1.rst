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

Second pass (commits b1436dc to ac18526)
----------------------------------------

The second pass started from an empty build folder at commit b1436dc, with
the SPI inverter's tree and the fanout split. Its tree stage was run H of
runs/tree_1.1.rst. It stopped at the routing gate::

    global route                  slow setup  -1.040 (TNS   -27.18) hold  -0.194
    after repair                  slow setup  -0.323 (TNS    -2.74) hold   0.137
    Error: route.tcl, 16 setup slack -0.323 ns at global route is below -0.3 ns.

Setup repair had reached -0.113 ns, and the hold repair that followed put
cells on near-critical paths. The global-route stage now runs a second setup
round after hold repair (commit 5a14888), and ``make signoff`` went on from
the saved placement and tree: -0.054 ns and 0.069 ns of hold after repair,
and a detailed route with 0 violations after two antenna rounds (2,538 s).

Sign-off's checks on that routed database, at the ECO's first step:

::

    setup/func/slow   -0.00585 ns  link_b_reorder.read_slot to merge.frontier[16]
    hold/func/fast    -0.015806 ns spi_data_1[7] to u_hist_0 B_DIN[7]
    clocks: slew/func/typ_1p20V_25C (179.52 ps (at most 150),
      u_core.u_decision_port.pending[51]$_SDFF_PN0_/CLK; 24 of 4778 pins over)
    electrical: slew 10 pins, capacitance 20 pins over (slow)
    port skew 0.800 ns; clock latency 2.876 ns

The SPI faults of the first pass were gone. Two faults of the ECO showed:

- The first pass's ECO round had been run again by hand on its routed
  database and judged by sign-off: setup -0.202 ns, worse than before the
  round. The round reads the endpoints within 0.1 ns of a setup miss to size
  its repair margin, and it read them after its electrical fixes, when the
  changed nets had lost their extracted parasitics: it found none and took
  0.05 ns. It now reads them before any edit (commit dbeb46c).
- The tree step sizes its cells on placement estimates, and 24 register clock
  pins under ``sg13g2_buf_2`` leaves with long wires (decision port, access
  and counter banks) read up to 180 ps at typical. The ECO's clock session now
  upsizes each tree buffer that drives a clock pin over 0.17 ns at the slow
  corner on sign-off's extraction (commit ac18526). Tried on this routed
  database it upsized 25 buffers, and the session's shift hold and
  reset-pin cells followed (77 and 13).

``make signoff`` was restarted after each of these two commits, each time
from the saved routed database.

One cell of the release layout serves nothing: ``wire21428``, an
``sg13g2_buf_16`` that the tree builder's clock-net repair put on the
core_clk pad net in front of the ``dec_clk`` inverter before the tap step
moved that inverter to its tap. Its output drives no load; it adds one input
pin to the pad net and its own internal power. It is listed in the review
table (R3-14) and left for the next release.

First ECO round and what it left
--------------------------------

The round upsized 25 tree buffers for clock-pin slew, put 77 shift hold and
13 reset-pin cells at their pins, mended 97 electrical near-misses and
repaired func on a global route with a setup margin of 0.05 ns (the six
endpoints near a miss read worse on the global route than on sign-off's
extraction), then routed the die again (2,407 s, 0 violations). Sign-off's
checks on the result, at the second round's first step::

    setup/func/slow_1p08V_125C  -0.773012 ns  link_b_reorder.read_slot to merge.frontier[16]
    hold, every mode and corner  0.049852 ns (fast)
    clocks: pass (clock slew 107.84 ps at typical, port skew 0.802 ns)
    electrical: pass

The setup path runs from the link B reorder buffer to the merge's frontier
across the link A map SRAM, and after the reroute one ``sg13g2_o21ai_1``
(``_41364_``) drove a 165 fF net with 2.47 ns of slew (1.96 ns of delay);
before the round the worst path of the same group had a ``sg13g2_a21oi_1``
on a 126 fF net instead. The placement puts this cone on both sides of the
SRAM, and each reroute draws a different detour. The second round read a
global-route excess of 0.904 ns on these endpoints and repaired with the
capped margin of 0.5 ns and routed the die again (1,876 s). Sign-off's
checks on that result, at the third round's first step::

    setup/func/slow_1p08V_125C  -0.042014 ns  access_address[0] to response_data[2]
    hold  0.023006 ns; clocks pass (104.6 ps, port skew 0.814 ns)
    electrical: slew _35486_/B1 2.511 ns (at most 2.507);
      capacitance u_core.u_link_b_corrector.map_rdata[28]$_DFF_PN0_/Q 393.5 fF (at most 300)

The frontier paths were mended, and what was left is the register file's
response path that limited release 1.0 (0.142 ns there) and two electrical
near-misses. The third and last round was running when this record was
written; its result and the rest of sign-off are not known here.

The same layout was read by the rest of sign-off where it needs no fill or
GDS: equivalence (6 of 6), RTL match (6 of 6), structure (7 of 7), crossings
(14 of 14) and gatesim (24 of 24, on the synthesized netlist and the routed
one, from ``route.odb``) pass. The power check gives 54.688 mW on the
workload's window at the typical corner: clock 7.778 mW, sequential 13.874,
combinational 7.233, SRAMs 10.732, pads 15.071 (runs/tables_1.1.rst sets
them beside release 1.0's by role). The own clock-tree check on sign-off's
extraction reads core_clk 2.777 to 3.187 ns (skew 0.411 ns) at the slow
corner and 1.155 to 1.319 ns (0.164 ns) at the fast one; link A 0.087 ns and
link B 0.047 ns of skew; the decision window D - E -7.914 to -5.558 ns (slow)
and -6.453 to -5.254 ns (fast).

The IR check stopped on the supply grid, and the grid check reads::

    fail connected/VSS: 119 pins and shapes are cut off:
      clkbuf_3_7_0_u_core.u_accumulator.decision_clk/VSS, ...

The 1.1 RTL is smaller, so the floorplan's core is narrower and its rows
shift: the row whose top edge meets the keep-out's bottom edge is now
mirrored (MX), with VSS on that edge, and the follow-pin rail there stops at
the keep-out. The 30 cells placed in that row east of the keep-out's west
edge have their VSS pins cut off. Release 1.0's row there was R0 and its
grid passed. The same check on the second pass's placed database already
fails (25 pins), so CI now runs it on the placed database, and the
floorplan cuts that row back to the keep-out's west edge like the rows
under it. A pass from the floorplan with this change has not been made.

runs/tables_1.1.rst was written by scripts/release_tables.py from that
layout. Its sign-off folder joins the figures of two sign-off runs on it, the
second round's first step (parasitics, slack, clocks, electrical) and a power
run of its own, because no single sign-off run of a 1.1 layout exists yet.
The routed clock-tree picture of the README is the same layout.

Third pass (commits e0a62c0 and 9bc3de7)
----------------------------------------

The third pass started from an empty build folder with the floorplan that
cuts back the row meeting the keep-out (commit ``e0a62c0``; the run itself
was made at ``a5e1565``, whose flow files are the same). Its tree stage
(reports/cts_tree.rpt) grouped the 4,375 core_clk sinks under eight taps
(link A read 554, link B read 330, link A reorder 147, link B reorder 317,
sorter 279, registers 228, accumulator 103, east 117, the rest below the
clock gates' drivers), with 24 trunk buffers, 8 inner leaf buffers and 70
balancing buffers, and tree cells of 780 ``sg13g2_buf_2``, 374 ``buf_4``, 106
``buf_8`` and 5 ``buf_16``. The func hold cells at capture pins were 389, with
one more from the resizer; the shift session put 284 hold and 167 reset-leg
cells.

::

    global route                  slow setup  -1.374 (TNS   -40.22) hold  -0.087  fast setup   2.279 (TNS     0.00) hold  -0.038
    after repair                  slow setup  -0.097 (TNS    -0.29) hold   0.055  fast setup   2.264 (TNS     0.00) hold   0.035

Detailed routing took 1,679 s on 8 threads and ended with 0 violations after
two antenna rounds (144 nets with antenna repair after the first route).

Sign-off's parasitics, slack, clocks and electrical checks on the routed
database, at the first ECO round's first step::

    setup/func/slow   +0.340 ns (on sign-off's extraction, from the round's report)
    hold/func/fast_1p32V_m40C   -0.053856 ns  u_core.u_accumulator.clear_addr[2] to u_hist_0 B_A
    clocks: slew/func/typ_1p20V_25C (210.37 ps (at most 150),
      u_core.u_decision_port.pending[30]$_DFF_P_/CLK; 53 of 4778 pins over)
    electrical: slew 3 pins, capacitance 17 pins over (slow),
      worst u_link_a_corrector.u_map.u_macro/A_DOUT[27] 101.7 fF (at most 64)

The first round upsized 26 tree buffers for clock-pin slew (the decision
port's and accumulator's leaves among them), buffered 43 SRAM pins, mended
80 electrical near-misses, put 80 shift hold cells at their pins and
repaired func on a global route with a setup margin of 0.05 ns (no endpoint
lay within 0.1 ns of a miss); the die was routed again in 1,763 s. Sign-off's
checks on the result::

    setup/func/slow 0.224 ns, hold/func/fast 0.081 ns (the round's report)
    clocks: slew/func/typ_1p20V_25C (156.56 ps (at most 150),
      u_core.u_link_a_reset_sync.stage2$_DFF_PN0_/CLK; 2 of 4778 pins over)
    electrical: capacitance/func/slow_1p08V_125C (1 pin over,
      u_core.u_link_a_corrector.map_rdata[7]$_DFF_PN0_/Q 305.7 fF (at most 300))

The two slow clock pins were the link A reset synchroniser, the far end of
``clknet_5_10_0_u_core.link_a_clk_int``: its driver had become
``sg13g2_buf_16`` in the first round, and with 237 fF of wire the pins read
0.197 ns at the slow corner against 0.100 ns at the driver's output. No
size is left above ``buf_16``, and the second round, as it stood, would have
left them. The run was stopped in its second round, and the ECO's clock
session now gives the slow pins of such a net an ``sg13g2_buf_8`` of their
own at their centre (commit ``9bc3de7``, review line R3-16). Tried on the
first round's result, it put one buffer in front of the two pins.

``make signoff`` went on at ``9bc3de7`` in the same build folder, where the
stages up to the detailed route stood, and redid the ECO from the routed
database. The first round came out the same as before, with no buffer for
far clock pins. The second round put that buffer in, 5 reset-pin and 18
shift hold cells, mended 16 electrical near-misses and routed the die again
(2,418 s, with another run sharing the machine). Sign-off's checks on its
result::

    setup/func/slow_1p08V_125C  -0.10746 ns  u_core.u_registers.access_address[5] to response_data[16]
    hold/func/fast 0.080 ns; clocks and electrical pass

The register file's response path is the one that limited release 1.0
(0.142 ns) and the second pass after its second round (-0.042 ns). On this
layout ``access_address[5]`` (``sg13g2_sdfrbpq_2``) drives 412 fF with
1.31 ns of slew and an ``sg13g2_nor3_1`` behind it 127 fF with 2.47 ns, and
the launch register's clock, through the access gate below the accumulator's
tap, arrives 0.45 ns after the capture register's below the registers' tap.
Before the second round's reroute the same endpoints met setup with
0.224 ns to spare, and the round's repair, judged on a global route, saw
nothing near a miss. The third round read a global-route excess of 1.729 ns
on the two endpoints near a miss, repaired with the capped margin of
0.5 ns (0.481 ns on its global route, 72 cells) and routed the die again.

The reroute took 2,243 s and ended with 0 violations after one antenna
round. Sign-off's parasitics, slack, clocks and electrical checks on the
result, at the fourth step::

    eco: eco_3.odb: pass (parasitics, slack, clocks, electrical: 83 items)
    setup/func/slow 0.485 ns, hold (every mode and corner) 0.089 ns (fast, shift)
    clock slew 104.2 ps at typical, port skew 0.929 ns, clock latency 3.006 ns

so the ECO ended there and ``make signoff`` went on to the GDS, the views and
sign-off. Sign-off on the finished layout::

    SIGNOFF PASS pontedera: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

    setup/func/slow   0.485 ns  access_address[2] to response_data[11]
    hold (every mode and corner)  0.089 ns (fast)
    clock slew 104.2 ps; port skew 0.929 ns (spi_sclk, func), 0.778 ns (core_clk, shift)
    power 54.72 mW (clock 7.84, sequential 13.88); IR 0.37% VDD, 0.36% VSS
    DRC 0 (3,950 s), LVS 22 of 22, gatesim 24 of 24, mutants 28 of 30 and 17 of 20

Every own check passed in the same ``make signoff``. This is the release 1.1
layout (runs/release_1.1.rst).

Clock tree at the tree stage and routed
---------------------------------------

The tree step's own report on placement parasitics (slow Liberty, the flow's
OCV-free view) gave core_clk latencies of 2.75 to 3.47 ns, 0.73 ns apart,
from the pad port. On the routed release layout with sign-off's extraction
the own clock-tree check reads 2.770 to 3.205 ns (0.435 ns) at the slow
corner. The ECO rounds changed the leaves little: the first round's clock
session read 2.941 to 3.365 ns on its shift session and the third 2.982 to
3.421 ns. The plan's figures on placement estimates overstate the spread,
and the tree is judged on the routed figures.

Fourth pass (commit 1cfd99d)
----------------------------

The fourth pass builds the tree of runs/tree_1.1.rst (run R): trunk segments
up to 600 um on a clock wire estimate that matches the extraction, a midrange
balance, tree cells sized to 0.10 ns of slew, and the link reset
synchronisers beside their registers. ``make signoff`` ran at ``1cfd99d`` in
a build folder that held the third pass's synthesis, floorplan, scan, power
grid and placement, whose content stamps matched, so it started at the tree
stage.

::

    cts: slow setup 0.176 hold 0.143; fast hold 0.061; 461 func hold cells at pins
         shift: 96 reset-leg and 267 hold cells, shift hold 0.174 (slow) 0.100 (fast)
    global route                  slow setup  -0.820 (TNS   -13.20) hold   0.002  fast setup   2.255 (TNS     0.00) hold   0.010
    after repair                  slow setup  -0.086 (TNS    -0.16) hold   0.077  fast setup   2.238 (TNS     0.00) hold   0.031

Detailed routing took 2,267 s on 8 threads and ended with 0 violations after
three antenna rounds (141 nets with antenna repair after the first route).
Sign-off's extraction of the routed database, at the first ECO round's first
step, and the own clock-tree check on it::

    setup/func/slow_1p08V_125C  -0.12587 ns  u_link_b_reorder.read_slot to u_merge.frontier[1]
    hold/func/fast_1p32V_m40C   -0.072432 ns u_accumulator.clear_addr[2] to u_hist_1 B_A
    clocks: slew/func/typ_1p20V_25C 192.01 ps (at most 150), u_decision_port.pending[51]; 7 of 4778 pins over
    electrical: capacitance u_link_a_reset_sync.stage2/Q 336.2 fF (at most 300), 14 pins over at slow
    core_clk     slow 2.371 to 2.656 ns (skew 0.285)   fast 0.998 to 1.147 ns (0.149)
    link_a_clk   slow 1.270 to 1.369 ns (0.100)        fast 0.507 to 0.545 ns (0.038)
    link_b_clk   slow 1.242 to 1.284 ns (0.043)        fast 0.509 to 0.528 ns (0.019)

Against the third pass at the same point, the insertion fell by 0.55 ns and
the skew by 0.13 ns, and 7 clock pins were over the slew limit against 53.
The link A reset synchroniser's output, now beside the link's registers,
drives the reset tree that reaches back toward the chip reset, which the
first ECO round buffers. The first round's clock session upsized 8 tree
buffers (26 on the third pass) and gave no far clock pin a buffer.

The first ECO round upsized the 8 tree buffers, buffered the reset
synchroniser's output and 80 more electrical near-misses (SRAM output pins
among them), put 8 hold cells at histogram-bank and map SRAM pins, 15
reset-pin cells and 4 shift hold cells, and repaired func on a global route
with margins of 0.163 ns (setup) and 0.050 ns (hold); 140 cells were added,
resized or moved. The die was routed again in 3,007 s with 0 violations after
three antenna rounds. Sign-off's checks on its result, at the second round's
first step::

    eco: eco_1.odb: pass (parasitics, slack, clocks, electrical: 83 items)
    setup/func/slow 0.427 ns  u_link_b_reorder.read_slot to u_merge.frontier[4]
    hold (every mode and corner) 0.0745 ns (fast); removal 0.069 ns (spi_cs_n, fast)
    clock slew 105.7 ps at typical, port skew 0.892 ns
    core_clk     slow 2.330 to 2.710 ns (skew 0.381)   fast 0.979 to 1.149 ns (0.170)
    link_a_clk   slow 1.225 to 1.324 ns (0.100)        fast 0.491 to 0.529 ns (0.038)
    link_b_clk   slow 1.253 to 1.306 ns (0.054)        fast 0.513 to 0.535 ns (0.022)

so the ECO ended after one round and ``make signoff`` went on to the GDS,
the views and sign-off. The round widened the core_clk spread from 0.285 to
0.381 ns at the slow corner, and both ends are the clock session's. Three
sorter registers hung on an inner net of the link A reorder tap's free tree
(``clknet_5_23__leaf_clock_root_net_link_a_reorder``, beside a buffer), and
the session gives such registers a leaf buffer of their own for clock-pin
slew, which made ``closed_bank`` the latest sink at 2.846 ns (slow, with
derates). It also upsized the gate driver ``clock_gates_link_a_reorder_1``
from ``buf_8`` to ``buf_16``, which brought the sorter's shot-gate subtree
below it, with ``shot_length[1]`` at 2.446 ns, to the early end. The
release's 0.4 ns is met with 0.019 ns to spare.

Sign-off on the finished layout, in the same ``make signoff``::

    SIGNOFF PASS pontedera: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

    setup/func/slow   0.427 ns  u_link_b_reorder.read_slot to u_merge.frontier[4]
    hold (every mode and corner)  0.069 ns (removal, spi_cs_n, fast); 0.0745 ns register to register
    clock slew 105.7 ps; port skew 0.892 ns (spi_sclk, func), 0.684 ns (core_clk, shift)
    power 54.92 mW (clock 8.09, sequential 13.93); IR 0.39% VDD, 0.37% VSS
    DRC 0 (3,295 s), LVS 22 of 22, gatesim 24 of 24, mutants 28 of 30 and 17 of 20

Every own check passed in the same run, and so did the per-cycle current
report with the fixed dump (1.5% against its 5%, review line R3-17), so
``make signoff`` ended with status 0 after 12,094 s. This is the release 1.1
layout (runs/release_1.1.rst). The routed clock tree:

.. image:: img/clock_tree_1.1.png
   :width: 600
