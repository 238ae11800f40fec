Spare groups and scan chains, release 1.4 placement
===================================================

These runs set the spare grid's pitch and checked the new scan stitching on
the placed database of the release 1.4 sources (``make place``), before the
first whole run. Each stage ran in a build folder of its own on 4 threads.

Spare pitch
-----------

The first placement used the plan's 200 um core grid and gave 71 groups. The
spare check passed every item but the area share:

::

    PASS  farthest from a spare sdff         201 um (at most 300) ...
    FAIL  spare area share                   2.75% of 575,446 um2 of standard cells (1.5 to 2.5%)

A 240 um grid with the soft blockages at the channel mouths counted as
obstructions (review line R6-06) gave 42 groups and 1.63%, but left a cell in
the channel between map B and histogram bank 0 316 um from the nearest spare
flop:

::

    FAIL  farthest from a spare sdff         316 um (at most 300) from wire20799 (1518, 603)

The pitch was then chosen on that placed database, in a scratch session that
ran the grid search of ``flow/scripts/spares.tcl`` for each pitch and
measured every placed cell's Manhattan distance to the nearest group point:

=====  ======  ===========  ==============
pitch  groups  share        farthest cell
=====  ======  ===========  ==============
200    67      2.59%        202 um
210    57      2.21%        240 um
220    59      2.29%        241 um
230    50      1.94%        388 um
240    42      1.63%        316 um (check)
=====  ======  ===========  ==============

A macro's edge can move a grid point out of the cell it should serve, so the
farthest cell does not follow the pitch. We took 220 um. On its placement
the spare check (``make check-spares``) passed:

::

    kind     master              cells  farthest um  farthest cell
    inv      sg13g2_inv_1          118          240  _40348_ (1447, 580)
    sdff     sg13g2_sdfrbpq_1       59          231  u_core.u_link_a_monitor...stage1 (375, 1461)
    and2     sg13g2_and2_1          59          251  _40348_ (1447, 580)
    groups   core 53, link_a 1, link_b 4, spi 1, 59 in all
    tie nets 236, 1652 loads, 7 to 7 a net
    area     gates 11,454.3 um2, ties 1,712.8 um2, spares 13,167.1 um2
    share    2.28% (bar 1.5 to 2.5%)
    spare_cells: all passed

Its self-test failed as it should on both bad inputs (a core group deleted,
a spare input left open). Sign-off's ``structure``, ``crossings``, ``equiv``
and ``rtl`` checks, run alone on a placed database with the spares, passed
(``equiv`` and ``rtl`` compare with ``scan_en`` and ``test_mode`` at 0), as did
the early run's ``constrained``, ``exceptions`` and ``sdc``.

Scan chains
-----------

``check_floorplan.py`` traced the chains on each placed database:

==========================  ==========================  =============================
figure                      release 1.3                 release 1.4
==========================  ==========================  =============================
chain lengths               2,245, 2,246, 143, 143      1,194, 1,194, 1,194, 1,195
shift cycles a pattern      2,246                       1,195
lockup latches              1                           3
stitch length, pin to pin   137,544 um                  128,606 um
==========================  ==========================  =============================

The first release 1.4 placement read 163,895 um. Its slices were meant to be
cut by x, but the sort that broke ties by instance id ran second and undid
the x order, so each chain took a scattered fifth of the core. With the sort
in the right order (commit ``389457b``) the four slices stand side by side
from west to east: link A's chain in the west, then chain 0, link B's chain
and the SPI chain by the east column.

.. image:: img/dft_placed_1.4.png
   :width: 480

The picture is ``make dft-picture`` on the placed database of the first
release run at ``540a0f1`` (``DFT_PICTURE_DB``): chains 0 to 3 in red,
lime, cyan and orange, and the spare groups in magenta, each marked S.
