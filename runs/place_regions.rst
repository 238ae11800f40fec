Placement by data flow, timing drive and the scan_out gate
===========================================================

These runs take the synthesized netlist of the current RTL (30,926 cells after
buffer removal, 456,635 um2, six SRAMs of 928,612 um2) through ``make place`` at
4 threads. Timing is read at the slow corner with ideal clocks, the func
constraints, 5% derates and 0.3 ns of setup uncertainty, as in the earlier
placement records. The baseline is the placement of the clock-tree run on the
current RTL.

Cause
-----

The floorplan made the core as large as the 2,450 um pad ring allows, so the
utilisation over the core less the keep-out came out at 50.9% instead of 52%.

The placement clumped. Link A's reorder buffer, link B's reorder buffer and the
merge sat in a dense block north of FIFO A, the register file above FIFO B and
the sorter in the south-east corner, while the east column and the area south of
the keep-out stayed almost empty. Part of the reason is that ``-skip_io`` does
more than its name says. In this OpenROAD build it also switches off the
conjugate-gradient initial placement, timing drive and routability drive
(``ReplaceOptions::setSkipIoMode`` in the gpl sources sets the initial iterations
to 0 and clears both modes). The baseline log shows every cell starting at the
core centre and no timing-driven or routability iteration at all::

    [INFO GPL-0051] Source of initial instance position counters:
            Odb location = 0        Core center = 30926     Region center = 0

So the flow never ran with the routability drive that its script asked for, and
the timing-driven failure noted in the old script comment was never recorded.
The top-level ports are placed at the pads, so ``-skip_io`` is not needed.

On the stitched netlist a scan_out pin follows the last flop of its chain, which
can load unwritten SRAM data. The four-state simulation of the baseline's placed
netlist::

    FAIL  scan_out[1]  128 of 128 samples unknown, first at 177.5 ns, last value x

Which chain ends on such a flop depends on the placement, so another build can
show it on a different pin.

Fix
---

The floorplan now sizes the core to 52% over the core less the keep-out,
``sqrt((A_std + A_macro) / (0.52 x (1 - 0.316^2)))`` = 1,720.3 um, snapped to the
site and row grid and centred in the die. The die stays at 2,450 um, and the
extra 10 um a side goes to the gap between the pads and the core, which carries
the core ring. The edge band in front of the west and south pads went from 100 to
80 um, so the gaps between the link macros and the histogram stack stay at about
120 um and do not get the soft blockage that narrower gaps get.

The installed OpenROAD has no placement guide for standard cells, and its regions
(``dbRegion`` with a ``dbGroup``) are fences. Every cell outside a group is kept
out of every region, so regions for the units would also have had to hold the
27,000 unnamed logic cells and every repair buffer. Instead the floorplan keeps a
placement plan as block properties: each unit's modules, matched on instance
names (``u_core.u_link_a_reorder.`` and so on), and its boxes. The place stage
spreads each unit's named cells (its registers) over its boxes, holds them while
a full global placement draws the logic in between, stopped at 30% overflow,
then releases them and runs the timing-driven global placement from there. The
plan is a start, not a fence, so repair buffers and the clock tree are free.

=================  ===========================================================
unit               boxes
=================  ===========================================================
link A             strip at the west pads, band between FIFO A and map A
link A reorder     middle, north third
link B             strip at the south pads, south-west corner
link B reorder     middle, south third, and the gap between FIFO B and map B
merge              middle, middle third
sorter             west third of the accumulator's channel and its mouth
accumulator        channel between the histogram banks
decision port      east column beside the histogram banks
SPI target         east column below the histogram banks
register file      north of FIFO A and the banks, west of the keep-out
=================  ===========================================================

Global placement runs with ``-timing_driven`` and without ``-skip_io``. Routability
drive stays off. With it, every routability iteration measured about 19% of the
tiles in overflow and reverted to its snapshot. Run b was stopped after 9 such
iterations and 2,790 Nesterov steps, and run d, with the tie nets already split,
after 5 iterations and 1,780 steps, neither of them converging::

    [INFO GPL-0042] Number of overflowed tiles: 22114 (19.13%)
    [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

The tie cells are now split by load right after the held placement, because one
tie net of 2,011 pins pulled the whole core towards its driver.

In the stitch step each chain's last flop or lockup latch now drives an
``sg13g2_and2_1`` whose other input is the test_mode pad's core net, and the AND
drives the scan_out pad. Every scan_out pin is 0 in functional mode, as in the
RTL, and the pads do not toggle.

Runs
----

Run a has the new floorplan and the gate but still ``-skip_io``, and its unit
tags were lost in scan replacement, so it places like the baseline. Runs b and d
had routability drive on and were stopped in its loop. Runs c, f and e differ only
in where the held placement stops (90%, 60% and 30% overflow). The final run is
e with the committed scripts.

=================  =========  ======  =========  =========  ========  =============  =========
run                floorplan  placed  setup WNS  setup TNS  hold WNS  failing        HPWL (mm)
                   util.      util.   (ns)       (ns)       (ns)      before repair
                                                                      (worst, ns)
=================  =========  ======  =========  =========  ========  =============  =========
baseline           50.91%     55.36%  -0.462     -4.074     -0.614    1,960 (-6.47)  1.80
a: floorplan only  52.02%     56.57%  -0.427     -2.154     -0.590    2,020 (-7.86)  1.81
c: held to 90%     52.02%     56.86%  +0.097     0.000      -0.562    20 (-1.30)     2.17
f: held to 60%     52.02%     56.51%  -0.034     -0.034     -0.559    7 (-1.33)      1.96
e: held to 30%     52.02%     56.52%  +0.102     0.000      -0.570    7 (-1.34)      1.98
final              52.00%     56.49%  +0.071     0.000      -0.538    10 (-1.37)     1.99
=================  =========  ======  =========  =========  ========  =============  =========

Utilisation is over the core less the keep-out, at the floorplan and after
placement and repair. Hold is not repaired before the clock tree. HPWL is after
detailed placement. Run a wrote no database, because its script was edited while
it ran, but its report and log are complete up to the timing report. The final
core is 1,721.28 x 1,719.90 um, one site wider than the first sizing, because the
height is kept at 455 rows: at 456 rows a TopMetal2 strap lands 4.68 um from the
ring and the power grid stage stops on TM2.bR::

    TM2.bR VSS (352.80 2090.56 2097.12 2098.56) to VDD (339.80 2081.88 2012.20 2085.88): 4.68 um over 1659.40 um

Timing drive ran twice in the final run, the first time on entry because the held
placement starts it below the first reweighting overflow::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0106] Timing-driven: worst slack -1.2280449e-10
    [INFO GPL-0107] Timing-driven: repair_design delta area: 93734.695 um^2 (+15.69%)
    [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
    [INFO GPL-0106] Timing-driven: worst slack 2.6127045e-11
    [INFO GPL-0107] Timing-driven: repair_design delta area: -66383.016 um^2 (-9.60%)

Before ``repair_timing`` the baseline had 1,960 failing endpoints and a worst
slack of -6.47 ns, while the final run had 10 and -1.37 ns, the worst a decision output against
the ideal ``dec_clk``. The longer wirelength is the price of keeping the units
apart, and the timing drive keeps it off the critical paths.

The worst paths of the final run are the decision outputs (+0.07 ns), where
4.5 ns of the 5.2 ns is the 16 mA pad driving 10 pF and the register sits one
buffer from its pad. Next come the register file's map request to map B's
address pins (+0.47 ns), which crosses from the middle of the core to the south
edge through slow, weakly driven nodes, and the merge frontier (+1.10 ns). The
baseline's worst core paths (the register file's response data, the sorter's
site counters and reorder buffer A's head) are no longer among the ten worst
of the core clock::

    dec_data[3] (output)                     5.30    5.23    0.07 (MET)
    u_core.u_link_b_corrector.u_map.u_macro/A_ADDR[0] (RM_IHPSG13_1P_256x32_c2_bm_bist)   10.30    9.83    0.47 (MET)
    u_core.u_merge.frontier[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.35    8.25    1.10 (MET)

Where the units went
--------------------

From ``scripts/unit_placement.py`` on the final placed database. Named cells
belong to their module, and the logic and buffers to the unit of the nearest
named cell over nets of up to 24 pins. The box is that of the middle 90% of the
unit's cells, in um from the core's lower-left corner.

================  =====  ==========  ============  ============  ===========
unit              cells  area (um2)  x (um)        y (um)        centre (um)
================  =====  ==========  ============  ============  ===========
link A receiver   390    10,121      9 to 429      675 to 962    80, 834
link A fifo       945    15,096      75 to 650     784 to 1159   370, 887
link A corrector  2,599  39,512      170 to 724    607 to 1329   390, 1006
link A reorder    7,581  97,548      131 to 660    1246 to 1669  393, 1474
link A monitor    466    11,079      47 to 513     512 to 871    241, 707
link B receiver   398    10,153      462 to 1146   6 to 51       700, 28
link B fifo       953    15,377      102 to 1015   9 to 350      684, 85
link B corrector  1,986  32,697      533 to 1200   66 to 482     768, 326
link B reorder    6,856  91,845      77 to 667     338 to 754    365, 518
link B monitor    345    9,887       785 to 1363   13 to 210     1101, 101
merge             1,238  18,226      524 to 824    762 to 1351   678, 1139
sorter            4,562  72,081      726 to 1157   1174 to 1658  942, 1465
accumulator       2,963  40,860      866 to 1687   652 to 1434   1350, 942
decision port     334    6,445       856 to 1706   539 to 1204   1474, 1080
SPI target        296    9,281       1445 to 1677  648 to 728    1567, 691
register file     5,731  96,042      692 to 1274   512 to 1389   906, 942
================  =====  ==========  ============  ============  ===========

.. image:: img/placed_units.png

For reference, in the same coordinates FIFO A spans x 80 to 765 and y 920 to
1,140, map A y 681 to 800 on the west, FIFO B and map B sit at y 80 along the south
(map B from x 886), the histogram banks span x 886 to 1,571 with their channel at
y 637 to 757, and the keep-out starts at x 1,177 and y 1,176.

Link A's receivers are along the west pads and its FIFO logic and corrector fill
the band between map A and FIFO A. Link B's receivers and FIFO logic run along the
south pads, and its corrector sits between FIFO B and map B's pins. The two
reorder buffers started in the middle but ended beside their links: A in the open
area north of FIFO A, and B between FIFO B and map A. The merge sits at the east
end of FIFO A, between reorder buffer A, the sorter and the register file, and
the sorter sits north of hist_1, west of the keep-out. The accumulator fills the
channel between the banks and the east column beside them, with the decision
port above it near its pads and the SPI target below it. The register file
started north of FIFO A and moved into the channel west of the banks, between
the merge, the sorter and the accumulator, which take its window, bin and
threshold settings. Compared with the baseline, the link B path is now at the
south edge instead of north of FIFO A, the sorter left the south-east corner, and
the east column holds the accumulator, decision port and SPI target.

The picture is drawn by the same script from the placed database. Link A is in
warm colours (receiver red, FIFO orange, corrector yellow, reorder buffer lime,
monitor brown) and link B in cool ones (receiver blue, FIFO cyan, corrector
navy, reorder buffer purple, monitor lavender). The merge is green, the sorter
teal, the accumulator magenta, the decision port white, the SPI target olive and
the register file pink. SRAMs are dark green and the keep-out dark red.

Checks
------

``make check-floorplan`` passes on the final databases, and fails on both bad
inputs. The utilisation rule is now 52% +/- 0.5 point whatever sets the die,
shown failing on a floorplan with every twentieth cell removed
(``tests/cases/floorplan_cells_removed.tcl``)::

    PASS  floorplan utilisation              0.5200 over core less keep-out (0.520 +/- 0.005), 0.4679 over whole core, die 2450 um
    FAIL  floorplan utilisation              0.5114 over core less keep-out (0.520 +/- 0.005), 0.4602 over whole core, die 2450 um

The same script fails the baseline databases on the utilisation (0.5091) and on
all four chains, because a chain must now reach its scan_out pad through an AND
whose other input is on the test_mode net::

    PASS  scan chain 0                       2227 flops, 0 lockup latches, domains ['core_clk'], reaches scan_out[0] through scan_out_gate_0 with test_mode
    FAIL  scan chain 0                       2227 flops, 0 lockup latches, domains ['core_clk'], reaches scan_out[0] without a test_mode gate

The macro checks (orientation, 60 um pin channels of their own, 150 um east
column, no macro at a signal pad edge) and the keep-out checks all pass. The
power grid stage builds the ring and grid with both nets clean and no TM2.bR
violation.

The four-state simulation of the final placed netlist has every control output
known after reset, where the baseline's left scan_out[1] unknown::

    PASS  scan_out[0]  0 of 128 samples unknown, last value 0
    PASS  scan_out[1]  0 of 128 samples unknown, last value 0

The project's scan shift simulation stops on the new gate, because its trace
from scan_out back to scan_in passes only buffers and inverters::

    FAIL  chain 0: unexpected sg13g2_and2_1 scan_out_gate_0 on the chain

With the trace also passing ``sg13g2_and2_1`` from its A input, in a scratch
copy of the script, the same netlist shifts through all four chains::

    PASS  chain 0  200 of 200 bits matched
    PASS  chain 1  201 of 201 bits matched
    PASS  chain 2  2284 of 2284 bits matched
    PASS  chain 3  2284 of 2284 bits matched

The script itself is not changed in these runs, so ``make check-scan-shift``
fails on every database built with the gate until it is.

Not checked
-----------

Hold, left for the clock tree (-0.54 ns with ideal clocks). The clock trees,
global and detailed routing of the new placement, and static IR drop were not
run, so the wirelength increase of about 10% over the baseline is not yet
checked against routing. Routability drive is off, and the sign-off command's
early check was not run on these databases. The runs table has no rows for these
runs yet. The fast corner was not read.
