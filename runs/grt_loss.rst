Setup loss between the clock tree and global route
===================================================

On the current RTL, setup at the slow corner (func constraints, propagated
clocks) read -0.002 ns after the clock tree and -2.931 ns at global route,
before any repair (runs/cts.rst, runs/route_grt.rst). The kit's own
correlation leads us to expect about 0.6 ns between the two. We traced the
other 2.3 ns to the floorplan: the reorder buffers and the merge are split
across the link A FIFO, and every net between the two halves has to go round
the macro.

What was run
------------

Both figures were reproduced in one OpenROAD session at 3 threads on the
clock-tree database (``cts.odb`` of the run in runs/cts.rst), slow libraries
only, the platform's ``setRC.tcl``, ``constraints/func.sdc`` read with
``::clock_tree_built`` set, and the stage's false path on the ``dec_*``
outputs. Global route used the settings of ``flow/scripts/grt.tcl``
(Metal2 to Metal5, the four layer adjustments, ``pin_access``,
50 congestion iterations)::

    placement parasitics: worst setup -0.002
    [INFO GRT-0018] Total wirelength: 3289298 um
    global-route parasitics: worst setup -2.931

Wire length, usage and slack match the stage's log to the last digit. Global
route had no overflow (Metal2 31.37%, Metal3 26.05%, Metal4 13.62%, Metal5
8.04%), so none of what follows is congestion.

The stage's global-route database does keep its routes: 40,237 of its 40,431
nets carry guides (357,585 boxes), and ``estimate_parasitics
-global_routing`` on it after ``read_db`` gives -1.261 ns, the stage's figure
after antenna repair. The clock-tree database carries none.

The scripts stay in the build folder ``build/grt-loss`` and are not part of
the flow. Each runs as ``openroad -no_init -no_splash -threads N -exit
SCRIPT`` with ``PLATFORM_DIR``, ``FUNC_SDC`` and ``SLOW_LIBS`` as the clock
tree stage sets them, and ``TMPDIR=/tmp``:

=====================  ==========================================  =======================================
script                 inputs                                      output
=====================  ==========================================  =======================================
``session.tcl``        ``CTS_DB``, ``ROUTE=1``, ``THREADS=3``      global route of the clock-tree
                                                                   database, the 20 worst endpoints split
                                                                   on both parasitics (``paths.tsv``,
                                                                   ``path_nets.tsv``)
``nets.tcl``           ``GRT_DB``, ``NET_LIST``, 1 thread          routed length, layers, detour and wire
                                                                   capacitance of each net (``nets.tsv``)
``clock_nets.tcl``     ``GRT_DB``, ``REGISTERS``, 1 thread         clock nets from the pad to the worst
                                                                   paths' registers, fed to ``nets.tcl``
``where.tcl``          ``GRT_DB``, ``NETS``, 1 thread              pin positions and macro outlines
``stored_routes.tcl``  ``GRT_DB`` (stage database), 1 thread       slack from the stored guides
=====================  ==========================================  =======================================

``session.tcl`` was run once with ``ROUTE=1`` on the clock-tree database
(global route 2 min 50 s), which writes ``grt_unrepaired.odb`` with its
guides, and then with ``ROUTE=0`` on that database for the path split. The
split reads the launch and capture latency from ``report_checks -format
full`` and sums the path's points into cell delay (output pins, clock to
output included) and wire delay (input pins). The parts add up to the slack
change of every path to within 1 ps. The first attempt read an empty report
and stopped with ``clock terms: report ... not parsed``, as it should.

The worst 20 paths
------------------

Each path is the same pin sequence under both parasitics. Deltas are global
route less placement, in ns. A positive launch or cell delta costs slack, a
positive capture delta gains it.

====  =================================  =================================  =========  ======  ======  =======  ======  ======  ======
rank  start                              end                                slack      slack   launch  capture  setup   cell    wire
                                                                            placement  route   clock   clock    time
====  =================================  =================================  =========  ======  ======  =======  ======  ======  ======
1     ``u_link_a_reorder.estimate[14]``  ``u_link_a_reorder.horizon[9]``    1.238      -2.931  +0.351  +0.031   -0.159  +3.498  +0.192
2     ``u_link_a_reorder.estimate[14]``  ``u_link_a_reorder.horizon[18]``   1.247      -2.841  +0.351  +0.035   -0.004  +3.579  +0.189
3     ``_70022_``                        ``u_link_b_reorder.entry[7][18]``  0.536      -2.666  +0.537  +0.017   -0.003  +2.327  +0.352
4     ``_70022_``                        ``u_link_b_reorder.entry[7][20]``  0.570      -2.631  +0.537  +0.017   +0.001  +2.329  +0.352
5     ``_70022_``                        ``u_link_b_reorder.entry[8][27]``  0.632      -2.566  +0.537  +0.019   -0.009  +2.318  +0.353
6     ``_70022_``                        ``u_link_b_reorder.entry[7][29]``  0.580      -2.561  +0.537  +0.020   -0.038  +2.232  +0.353
7     ``_70022_``                        ``u_link_b_reorder.entry[8][16]``  0.661      -2.555  +0.537  +0.032   -0.012  +2.345  +0.354
8     ``_70022_``                        ``u_link_b_reorder.entry[7][12]``  0.598      -2.538  +0.537  +0.032   +0.001  +2.278  +0.353
9     ``_70022_``                        ``u_link_b_reorder.entry[7][27]``  0.644      -2.520  +0.537  +0.020   -0.009  +2.285  +0.353
10    ``_70022_``                        ``u_link_b_reorder.entry[7][16]``  0.696      -2.519  +0.537  +0.032   -0.039  +2.316  +0.354
11    ``_70022_``                        ``u_link_b_reorder.entry[6][18]``  0.566      -2.442  +0.537  +0.017   -0.004  +2.132  +0.352
12    ``_70022_``                        ``u_link_b_reorder.entry[6][20]``  0.584      -2.430  +0.537  +0.018   -0.007  +2.136  +0.352
13    ``_70022_``                        ``u_link_b_reorder.entry[7][4]``   0.794      -2.404  +0.537  +0.010   -0.003  +2.277  +0.390
14    ``_70022_``                        ``u_link_b_reorder.entry[7][6]``   0.879      -2.401  +0.537  +0.007   -0.005  +2.356  +0.390
15    ``_70022_``                        ``u_link_b_reorder.entry[6][12]``  0.601      -2.394  +0.537  +0.031   -0.007  +2.129  +0.354
16    ``_70022_``                        ``u_link_b_reorder.entry[8][21]``  0.253      -2.383  +0.537  +0.017   -0.003  +1.720  +0.393
17    ``_70022_``                        ``u_link_b_reorder.entry[8][6]``   0.902      -2.383  +0.537  +0.007   -0.009  +2.357  +0.389
18    ``u_link_a_reorder.estimate[14]``  ``u_link_a_reorder.horizon[22]``   1.431      -2.361  +0.351  +0.350   -0.001  +3.595  +0.195
19    ``_70022_``                        ``u_link_b_reorder.entry[8][5]``   0.910      -2.336  +0.537  +0.008   -0.006  +2.322  +0.389
20    ``_70022_``                        ``u_link_b_reorder.entry[6][4]``   0.716      -2.335  +0.537  +0.011   -0.049  +2.087  +0.390
mean                                                                                           +0.509  +0.036   -0.018  +2.431  +0.340
====  =================================  =================================  =========  ======  ======  =======  ======  ======  ======

Capture latency includes the clock reconvergence credit. Names drop the
``u_core.`` prefix and the register suffixes. ``_70022_`` is the register that
drives ``u_core.tag_b_time[0]``, link B's head timestamp into the merge.
None of these endpoints was among the worst at the clock tree, where they had
0.25 to 1.43 ns of slack, and each loses 2.6 to 4.2 ns at global route.

Of the mean loss of 3.26 ns, 2.43 ns is cell delay, 0.51 ns launch latency and
0.34 ns wire delay. The cell delay grows because small drivers see about
twice the load. In path 1::

    placement    1    0.086    1.680    1.354   10.590 ^ _37038_/Y (sg13g2_nor3_1)
    global route 1    0.169    3.224    2.521   14.582 ^ _37038_/Y (sg13g2_nor3_1)

Where the length comes from
---------------------------

The 168 nets on these paths have 11,313 um of half-perimeter and 23,689 um of
global route. Eighteen of them have a bounding box over an SRAM and account
for almost all of it (6,745 um grown to 18,295 um, 2.7 times), while the
other 150 grow from 4,568 um to 5,394 um, an ordinary 1.18 times. No net on
these paths has its box over the north-east keep-out. The worst ones, with
global-route lengths per layer in um and wire capacitance in pF:

==============================  ======  ====  =======  ======  ======  ======  ======  ==============
net (driver)                    loads   HPWL  routed   Metal2  Metal3  Metal4  Metal5  C place/route
==============================  ======  ====  =======  ======  ======  ======  ======  ==============
``net3756`` (buf_2)             6       646   1,994    14      79      576     1,325   0.121 / 0.231
``u_core.tag_b_time[0]``        3       432   1,591    14      209     454     914     0.075 / 0.197
``net6690`` (buf_4)             8       435   1,534    65      79      346     1,044   0.083 / 0.178
``net6050`` (buf_2)             8       393   1,526    209     1,102   187     29      0.078 / 0.275
``net3706`` (buf_2)             8       412   1,490    72      533     374     511     0.071 / 0.222
``_00122_`` (nor3_1)            1       482   1,397    0       72      468     857     0.083 / 0.166
``_04698_`` (nand2_2)           2       304   1,253    0       0       302     950     0.053 / 0.134
``_04444_`` (nand2_1)           1       291   1,174    0       0       295     878     0.050 / 0.126
``_04396_`` (inv_1)             2       289   1,174    14      0       266     893     0.050 / 0.125
==============================  ======  ====  =======  ======  ======  ======  ======  ==============

Lengths are summed from the stored guide boxes less one 7.2 um gcell each.
Every one of these nets has its driver and loads on the two sides of the link A
FIFO (``u_link_a_fifo``, x 455 to 1140 um, y 1285 to 1505 um). For example,
``_04444_`` runs from ``_36560_`` at (800, 1246) to ``_36615_`` at (799, 1537),
291 um straight up across the macro. The macro blocks Metal1 to Metal4 and
Metal5 runs east and west only, so no route can cross it north to south. The
route takes Metal5 to one end of the macro (about 340 um either way) and back,
which is the 878 um of Metal5 above. ``net3756`` also crosses the link A map.
``net6050`` took its detour on Metal3 and has the largest growth in wire delay
(0.048 to 0.361 ns).

The placer put the cells there because the link A band between the link A map and
the FIFO is the 120 um pin channel only. Of the 997 cells named under each
reorder buffer, 948 of link A's and 721 of link B's sit above y 1500 um, north
of the FIFO, and so do 170 of the 172 cells named under the merge. Part of
the logic between them stays in the channel below the FIFO: the horizon
compare of path 1 (``_36512_``, ``_36560_``, ``_37038_`` at y 1246 to 1268 um)
and ``_70022_`` (y 1211 um). The placement estimate uses the Steiner length
of a straight crossing, so the clock tree stage saw none of this.

The clock tree does the same. The launch branches of the worst paths
(``clknet_2_0_1``, ``clknet_2_0_2``, ``clknet_3_1_0``,
``clknet_7_20__leaf``) each run from a buffer on one side of the FIFO
(y 1272 or 1518 um) to loads on the other and route 2.3 to 3.5 times their
half-perimeter, while the capture branches route within 1.3
times. That is the +0.35 and +0.54 ns of launch latency in the table and a
matching loss of skew.

Per-layer RC is not the cause. The placement estimate uses the platform's
``set_wire_rc -signal`` value. The long nets got mostly Metal4 and Metal5,
which are cheaper per micron than that:

=================  ==========  =========  ====================
layer              R (ohm/um)  C (fF/um)  RC against estimate
=================  ==========  =========  ====================
estimate (signal)  2.073       0.173      1.00
Metal2             2.535       0.169      1.19
Metal3             1.543       0.183      0.79
Metal4             0.631       0.166      0.29
Metal5             0.684       0.086      0.16
=================  ==========  =========  ====================

Routed straight over its half-perimeter, mostly on Metal4, ``_00122_`` would
have about 0.08 pF, the same as the estimate's 0.083 pF, and less resistance.
The global route gives 0.166 pF because the wire is 2.9 times longer.

Cause and fix
-------------

The cause is the floorplan. The link A FIFO sits between the two halves of the
reorder buffers and the merge, whose timing loops are fixed at one cycle,
and the cells can't all fit on one side because the link A band is only the
120 um pin channel. Buffering, layer assignment and the RTL are not the
cause. The small drivers (``nor3_1``, ``nand2_1``, ``inv_1`` on 300 to 500 um
nets) make the loss worse, but they follow from the split.

We recommend fixing the macro placement in ``flow/scripts/floorplan.tcl``. The
two reorder buffers, the link A corrector and the merge should get one
uninterrupted region with no macro inside. One way to do this is to move the
link A FIFO up to the north core edge with its pins down, which opens the
region between it and the link A map from 120 um to about 690 um. The register
file then goes between the FIFO and the keep-out. After the change, the
nets of ``u_link_a_reorder``, ``u_link_b_reorder`` and ``u_merge`` should
have no bounding box over an SRAM at placement, and the clock tree's nets
should route within about 1.3 times their half-perimeter. No constraint is
eased. Until the floorplan changes, running ``estimate_parasitics
-global_routing`` before the clock tree stage's repair would show the loss
early, but it would not remove it.

Not checked
-----------

The floorplan change was not tried. Nothing here was detail-routed or
extracted, so the global-route figures are estimates. Only the slow corner in
func mode was timed, so hold, the fast corner and shift mode are open. The
stage's repaired database (-1.093 ns after repair) was not split path by
path, although it reads -0.910 ns with placement parasitics against -0.002 ns
before repair. Repair and the hold cells cost setup that this record does not
explain. Only the 168 nets on the 20 worst paths and the clock nets above them
were measured, not the whole design. Guide lengths are accurate to about one
gcell per box.
