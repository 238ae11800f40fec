Final netlist with the layout's delays
======================================

The final netlist runs with the delays of its own layout at the slow and fast
corners. The SDF of each corner is written by OpenSTA (``write_sdf``) from the
parasitics that sign-off extracted (``build/signoff/pontedera/parasitics``),
one corner per session, in the func mode for the bench runs and in the shift
mode for the scan shift (``scripts/checks/write_sdf.tcl``). The check is
``check-sdf`` in ``make signoff``.

Choice of simulator
-------------------

Each simulator was first measured on a short run of the release 1.1 layout.

=====================================================  =========================================
Simulator and model                                    Measured
=====================================================  =========================================
Icarus 13, kit cell models with specify blocks,        14.7 s for 1.09 us of clocks and random
``-gspecify``, plain harness, no SDF                   link data; the bench does not compile
Icarus 13, kit models, ``$sdf_annotate`` of the SDF    28 min, then the SDF was refused: escaped
                                                       instance names (``u_core\.u_...``) are
                                                       split at each divider, and some ``COND``
                                                       expressions do not parse
Icarus 13, timing checks                               not run: Icarus parses ``$setuphold`` and
                                                       ``$recrem`` and prints "Timing checks are
                                                       not supported"
Verilator 5.046, one parameter set per instance        stopped at 37 GB after 16 min of
(delays as module parameters)                          elaboration
Verilator 5.046, flat netlist with an inertial delay   elaboration 10 min and 10 GB, then 1,006
on every output and a delayed wire per load            C++ files of which 16 compiled in 15 min
                                                       (about 10 h in all at four jobs)
Icarus 13, flat netlist with delays and checkers       2.09 us in 127 s with the first checkers,
(this check)                                           24 s with the present ones, 8 s without
=====================================================  =========================================

Verilator builds the bench against a netlist without delays in a few minutes
(``check-restart``), but every delayed assignment becomes a coroutine of its
own, and 36,000 of them do not build in a session. Icarus runs the delays, but
neither compiles the bench (classes and queues) nor runs the kit's timing
checks. The check therefore takes both:

1. The bench runs in Verilator on the final netlist without delays, with
   ``scripts/checks/pin_recorder.sv`` bound into it. The record holds every
   change of the chip's inputs and outputs, and each sample that the bench
   takes of the outputs (``dec_valid`` and ``dec_data`` at every ``dec_clk``
   rise, ``spi_miso`` at every ``spi_sclk`` rise). The run must end in BENCH
   PASS.
2. ``scripts/checks/sdf_netlist.py`` carries the SDF onto a flat copy of the
   netlist, in which each cell's function (from the corner's Liberty) stands
   in place of its instance.
3. ``scripts/checks/replay_tb.v`` drives the recorded inputs at their
   recorded times in Icarus, runs the timing checkers, writes every change
   of the chip's outputs, and compares its samples with the record. An
   unknown level where the bench samples fails the replay.
4. The bench then judges the replay. It is built again in Verilator with
   ``scripts/checks/chip_playback.sv`` in place of the chip, which drives
   the replay's output changes at their times, and run with the record's
   plusargs. Every check of the bench, the restart criteria among them, is
   then made on the answers of the netlist with delays.

Step 4 stands only if the bench asked the same questions, since the replay
applied the record's inputs. Two parts of the bench wait on the chip's
answers: the marker link's probes in the restart run stop at the first
decision set after a restart, and the workload's latency trials start each
trial a random time after the last one's decision. A histogram clear also
polls ``CLEAR_BUSY``. So the check records and judges the runs with
``+open_loop=1``, in which the marker link probes for the whole microsecond
as the other link does, each latency trial ends 2 us after its closing tag,
and the clear is read once, 1,100 cycles after it starts. Every check of the
run stays, and only the restart run's coverage bin for probes that a set
ended is left out, since none can be. The check does not rely on this: the
judging run's inputs are recorded too and compared with the record's, change
by change, and any difference fails the check. The first judging runs,
without ``+open_loop``, were stopped by exactly that comparison at the
workload's latency trials. A control run plays the same
outputs with ``spi_miso`` inverted over the last tenth of the run and must
fail the bench, which shows that the bench reads the played outputs. A
replay cut short with ``--limit-us`` (the self-tests) cannot be judged by
the bench, so there the comparison with the record decides.

A replay's samples may differ from the record without a fault. The link
clocks are asynchronous to ``core_clk``, and with real delays a
synchroniser can resolve a cycle away from the zero-delay record, so a
restarted link can lose one probe tag more or a decision set can leave a
cycle early. The bench allows for both, as it does on RTL, where it also
meets every phase. The differences are reported, and the bench decides.

What the model holds and what it leaves out
-------------------------------------------

================================  ===========================================================
Item                              In the model
================================  ===========================================================
Cell delays                       One inertial rise and one fall delay per cell output: the
                                  largest of the SDF's IOPATH values into that pin at the
                                  slow corner, the smallest at the fast one. Per-input arcs,
                                  ``COND`` arcs and the early/late split are merged.
Output pads                       Transport delay. The pad takes 4.39 ns into the board's
                                  10 pF at the slow corner, and the ``dec_clk`` high phase
                                  that reaches it is 4.36 ns, because the ``core_clk`` input
                                  pad rises in 0.13 ns and falls in 0.77 ns. An inertial
                                  delay swallowed every ``dec_clk`` pulse.
Interconnect delays               Added to the driving cell's delays, the largest of the
                                  net's loads at the slow corner and the smallest at the
                                  fast one. Nets from the chip's input ports keep a delayed
                                  wire per load.
SRAM read data                    The SDF's clock-to-output delay on each read port.
Flip-flop, clock gate and lockup  Setup, hold, recovery and removal windows from the SDF,
latch checks                      the largest value of each pin over its edges, by
                                  ``scripts/checks/timing_checks.sv``.
SRAM checks                       One window per pin group and port (enable, write and read
                                  enable, address, data, bit mask) under the macro's own
                                  access conditions. The BIST pins are tied and not checked.
Pulse-width checks                Not checked.
Synchronisers                     Checks off on ``stage1`` of every ``bit_sync`` and on both
                                  registers of every ``reset_sync`` (their reset is the
                                  asynchronous input), 86 registers, found from the RTL's
                                  synchroniser instances.
================================  ===========================================================

An SDF cell, IOPATH or INTERCONNECT that finds no instance or pin fails the
check, unless it ends on a bond pad, which the logical netlist leaves out.
Tie cells, antenna diodes, supply pads, corners and pad fillers have no SDF
entry.

Runs on the release 1.1 layout
------------------------------

The method was first run whole on the release 1.1 layout (the same final
netlist as ``make gds views`` gives from an empty folder at ``0a9e30e``, and
sign-off's parasitics of that layout), each simulation on one thread of the
shared machine. The bench record is ``+test=restart +seed=2 +probe=1`` and
``+test=workload +seed=1`` on the netlist without delays; both passed the
bench (``restart_all_ns`` 390.3, throughput 99.959 Mtag/s).

=================================  ==========  ==============  ==========================================
Run                                Simulated   Time            Result
=================================  ==========  ==============  ==========================================
scan shift, slow (shift SDF)       97.8 us     11 min          4 chains match (2,245, 2,246, 143 and
                                                               143 flops), no checker line
scan shift, fast (shift SDF)       97.8 us     11 min          same
workload, slow                     822.0 us    5,053 s         every sample as recorded, no checker line
workload, fast                     822.0 us    4,979 s         no checker line; 2 decision sets left one
                                                               cycle early (475.56 and 773.61 us), 11
                                                               samples in the first sample-by-sample
                                                               comparison
restart (probe), slow              993.1 us    7,640 s         no checker line; the first five restarts
                                                               as recorded, then the pins part from the
                                                               record (47 decision and 152 SPI samples)
restart (probe), fast              993.1 us    7,490 s         no checker line; parts from the record at
                                                               the same place (252 and 115)
=================================  ==========  ==============  ==========================================

The replays ran at 6.1 to 7.7 s per simulated microsecond. No setup, hold,
recovery or removal window was broken in any of them, at either corner,
outside the 86 synchroniser registers whose checks are off.

The first difference in both restart replays is the first decision set after
link A's fifth restart, 540 ns after its first edge (383.36 us), which the
netlist with delays gave a cycle late at the slow corner and a cycle early at
the fast one. The restart's first edge comes at a random phase of core_clk,
and with real delays the link's synchronisers resolve a cycle away from the
zero-delay record. From there the recorded inputs no longer fit the chip's
answers, and the SPI reads differ too. A replay cannot judge a run past such a
point, because the bench would have reacted to the new answers. The
comparison of decision sets was therefore changed to content and order, each
set within two cycles of its recorded place, which the workload's two early
sets meet. SPI samples are still compared one by one.

Release 1.2 layout, inside the first ``make signoff``
-----------------------------------------------------

``check-sdf`` ran inside ``make signoff`` at ``f14a110`` on the release 1.2
layout, beside the sign-off run, six simulations side by side, with the
checkers of that commit. The records (``+test=restart +seed=2 +probe=1``
and ``+test=workload +seed=1`` on the netlist without delays, 435 s with the
build) both passed the bench, ``restart_all_ns`` 390.3. The SDF annotated in
full at both corners: 36,288 SDF cells matched, 36,292 IOPATHs and 91,764
INTERCONNECTs applied (431 end on bond pads), 37,900 checks applied and 120
on tied SRAM BIST pins, 4,691 of 4,777 registers checked and 86 synchroniser
registers off (688 checks).

=================================  ==========  ==============  ==========================================
Run                                Simulated   Time            Result
=================================  ==========  ==============  ==========================================
scan shift, slow (shift SDF)       97.8 us     13 min          4 chains match, no checker line
scan shift, fast (shift SDF)       97.8 us     13 min          4 chains match, no checker line
workload, slow                     822.0 us    4,864 s         85 of 85 decision sets and 17,608 SPI
                                                               samples as recorded; 5 checker lines
workload, fast                     822.0 us    4,778 s         85 of 85 sets (one a cycle early) and
                                                               every SPI sample as recorded, no checker
                                                               line
restart (probe), slow              1,001.3 us  7,395 s         2 checker lines (the same SRAM enables at
                                                               power-up); as recorded up to link A's
                                                               fifth restart, then one probe-shot
                                                               decision set fewer and 231 SPI samples
                                                               apart
restart (probe), fast              1,001.3 us  7,232 s         no checker line; 546 of 546 decision
                                                               sets (one a cycle early), 165 SPI
                                                               samples apart from 397.1 us
=================================  ==========  ==============  ==========================================

The five checker lines of the slow workload are two SRAM enables at 52 ns,
during the power-up reset, whose first change from an unknown level the SRAM
checker counted, and three link receiver registers (``received_gray[0]`` and
``wr_data[22]`` of link A, ``received_gray[0]`` of link B) 9 ns into the
chip reset that closes the workload, while their own reset held them. Both
are faults of the checker, not of the layout: the checkers now count data
windows only out of reset and take no change from an unknown level as an
event (commit ``5b384e4``, after the sign-off run). With those checkers
the workload replays of the same layout, run again outside ``make signoff``,
gave every sample as recorded with no checker line at either corner (822 us
in 5,339 and 5,350 s, one set a cycle early at the fast corner).

Both restart replays part from the record, as on the release 1.1 layout. At
the slow corner the first difference is again after link A's fifth restart
(383.5 us): the netlist with delays gave one decision set of the probe shots
fewer, so every later set stands one place off, and the next SPI reads
(``SHOTS`` and ``LOST``) answer differently from 386.8 us. At the fast
corner the sets agree and the SPI answers part from 397.1 us. No setup,
hold, recovery or removal window was broken outside the power-up artefact.
The record's later inputs no longer fit the chip's answers from those
points, so the replay cannot say whether the bench's restart criteria hold
with delays. That stays open: it needs the bench itself on the netlist with
delays, which neither simulator here can run (see above), or a bench that
judges from a replay's answers.

``make signoff`` therefore ended with ``check-sdf`` failed, on the restart
replays at both corners and on the slow workload's five checker lines.

The bench as judge
------------------

A replay that parts from its record is no fault by itself, so the bench now
judges the replays (step 4 above). It was first tried on the replays of the
release 1.2 layout with the bench's ordinary runs, outside ``make signoff``,
each replay run whole on one thread with the fixed checkers.

===============================  ===================================================================
Replay                           Judged by the bench
===============================  ===================================================================
workload, slow and fast          the bench's inputs part from the record at 773.61 us, in the
                                 latency trials, which start each trial after the last decision
restart (probe), slow            part at 383.35 us, where the marker link's probes stop at the first
                                 decision set after link A's fifth restart
restart (probe), fast            part at 454.60 us, at a later restart for the same reason
===============================  ===================================================================

In each case the comparison of inputs stopped the judgement, as it should,
so these runs say nothing about the bench's checks past those points. The
runs of the check are therefore open-loop (``+open_loop=1``). On the netlist
without delays they pass the bench like the ordinary runs (``restart_all_ns``
390.3, throughput 99.951 Mtag/s, decision latency 2.98 cycles), and their
outputs played back 5 ns late leave the bench's inputs unchanged and still
pass it, the latency reading 3.48 cycles.

The open-loop restart run was then replayed at the slow corner on the same
layout (outside ``make signoff``):

====================================  ==============================================================
item                                  restart (probe, open loop), slow
====================================  ==============================================================
simulated, time                       999.1 us in 8,814 s (8.8 s per us, machine shared)
timing checkers, unknown samples      no line, 0
against the record                    641 of 642 decision sets (377 a place or more off after the
                                      first difference), 247 of 20,096 SPI samples differ
bench's inputs against the record     equal, change by change
bench on the replay's outputs         BENCH PASS: 40 restarts measured, every one back in service
                                      within 479.9 ns (``restart_all_ns``), none over 800 ns, the
                                      lost-tag counters as the bench expects, configuration intact
control, ``spi_miso`` inverted        fails (30 errors, the first in the closing configuration read)
====================================  ==============================================================

Against the record without delays, 35 restarts take the same time (380.0
to 390.3 ns). Four on link B lose one probe more and come back at 400.3 ns.
Link A's tenth loses one more too, and since only every fifth probe on the
marker link is a marker, its first kept tag is the next marker, at 479.9 ns.

Release 1.2, inside ``make signoff``
------------------------------------

``check-sdf`` then ran inside the release's ``make signoff`` from an empty
folder (commit ``86c7ffd``, runs/release_1.2.rst), beside the sign-off run,
six simulations side by side on the shared machine. The SDF annotated in
full at both corners: 36,619 SDF cells matched, 36,623 IOPATHs and 92,382
INTERCONNECTs applied (437 end on bond pads), 37,900 checks applied and 120
on tied SRAM BIST pins, 4,691 of 4,777 registers checked and 86 synchroniser
registers off. The records of the open-loop runs on the netlist without
delays passed the bench in 500 s with the build.

==========================  ==========  =======  ===========================================================
run                         simulated   time     result
==========================  ==========  =======  ===========================================================
scan shift, slow and fast   97.8 us              4 chains match at both corners, no checker line
workload, slow              836.9 us    5,733 s  every sample as recorded; BENCH PASS on the replay's
                                                 outputs, decision latency 3.73 cycles
workload, fast              836.9 us    5,717 s  every sample as recorded, one set a cycle early; BENCH
                                                 PASS, decision latency 2.92 cycles
restart (probe), slow       999.1 us    8,724 s  parts from the record after link A's fifth restart;
                                                 BENCH PASS, 40 of 40 restarts back in service within
                                                 479.9 ns
restart (probe), fast       999.1 us    8,266 s  218 SPI samples and one set a cycle off the record; BENCH
                                                 PASS, 40 of 40 within 390.3 ns
==========================  ==========  =======  ===========================================================

No checker line came in any run, and no sample that the bench takes was at
an unknown level. Each judging run drove the record's inputs change by
change, and each control with ``spi_miso`` inverted failed. The slow restart
replay gave the same answers as the one outside ``make signoff`` above, and
at the fast corner every restart took the time of the record. The restart
criteria of the specification therefore hold with the layout's delays at
both corners: every restart back in service within 1 us, the lost-tag
counters equal to the tags discarded, and the configuration intact.

