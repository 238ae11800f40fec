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


Restart run in two halves
-------------------------

In the release 1.2 ``make signoff`` the record ended at 04:32, the workload
replays at 06:18 and 06:19, and the restart replays at 07:03 (fast) and 07:10
(slow). The slow restart replay took 9,479 s with its build and judgement. It
was the longest job after the flow, and the whole run took 6 h 8 min. We want
5 h 30 min or less, with every check kept at the specification's criteria.

The bench log gives each run's simulated length. The restart run lasts
999.0 us. Its first 301 us load the maps and thresholds over SPI with no link
traffic, the 40 stops take the next 556 us with both links at full load, and
the last 142 us wait for a quiet point and read back the counters, the
configuration and 24 map words. The workload lasts 836.8 us, of which the
first 396 us are configuration and most of the rest the latency trials.

We measured the replay's rate with replays of the release 1.2 record cut
short by ``--limit-us``, on the release 1.2 netlist with its slow SDF, outside
``make signoff``, on one thread each. The machine was shared, with a load of
10 to 12 on its 15 cores, and the simulated time of each replay's output file
was read every 30 s.

=======================================  ==========  =================================
Part of the restart run, slow corner     Rate        Replay
=======================================  ==========  =================================
0 to 100 us, configuration               5.7 s/us    ``--limit-us 100``, 575 s
5 to 300 us, configuration               5.47 s/us   ``--limit-us 450``
305 to 445 us, five stops under load     9.44 s/us   ``--limit-us 450``
0 to 450 us                              6.8 s/us    ``--limit-us 450``, 3,076 s
=======================================  ==========  =================================

Traffic on both links costs 1.7 times as much as the configuration. With the
configuration's rate for every part without traffic, a whole restart replay
comes to 7,670 s at that load and the workload to about 4,900 s. Inside
``make signoff`` the same replays took 8,724 and 5,733 s, 1.14 and 1.17 times
the prediction, since the sign-off run and five other simulations ran beside
them. The 450 us replay parted from the record at 444.2 us, after link A's
fifth restart, as every restart replay has done since release 1.1, so it
counts as a measurement only.

With ``+restart_link=0`` (or 1) the restart run stops link A (or B) alone, 20
times, while the other link keeps its full traffic, and ``check-sdf`` replays
the two halves side by side. Each half still loads the whole configuration and
closes with the same reads, so it lasts 720.0 us (link A) or 717.1 us (link B)
and not half of 999.0 us. At the measured rates a half comes to about
5,030 s, or 5,720 s at the load inside ``make signoff``, which is as long as
the workload. The plusarg comes from the ECO's test patch
(``eco/tb.patch``), which is applied to a copy of ``tb/``, and
``SDF_BENCH_DIR`` names that copy. The bench in ``tb/`` is unchanged.

Each half makes every check of the restart run for its link. Every restart is
printed and must be back in service within 1 us, the tags lost after it are
checked, the other link's ``LOST`` must not move across a long stop, and at
the end every counter and every decision set is compared with the reference
model, ``SHOTS`` must equal the sets seen, and the configuration and 24 map
words are read back. Three checks count both links, and each half holds its
own share of them. It must stop its link 20 times and the other link never,
and it must measure 20 restarts. The coverage bins of the link that keeps
running cannot be hit, nor can the bin for the other link's role towards the
marker. Link A is the marker link in seed 2, so the link A half must hit
``kept_probe_marker_link`` and the link B half ``kept_probe_other_link``.
Those bins are printed as not reachable in this run and are not held. Every
other bin is held as before, and the two halves together hit every bin that
the whole run hits. What the halves lose is the whole run's mixed order, in
which a stop of one link can follow a restart of the other. There the next
stop came at least 7.6 us after the last restart's first edge, when that link
had been back in service for over 7 us, so no two restarts overlapped in the
whole run either. The whole run stays in the bench's ordinary runs on the RTL
and in ``check-restart`` on the final netlist without delays.

Without ``+restart_link`` the patched bench runs exactly as before. On the
release 1.2 netlist its record of ``+test=restart +seed=2 +probe=1
+open_loop=1`` equals the release's record byte for byte (1,066,502 lines),
and so does the workload's (814,720 lines). On the RTL the twelve runs of the
first set, and the restart run with ``+probe=1``, with and without
``+open_loop=1``, print the same lines with the patch as without it, apart
from the simulator's closing report.

``sdf_replay.py`` now holds a restart run with probes to exactly 20 restarts
per stopped link, each back in service within 1 us, both in the record and in
the judgement. A bench without the patch ignores ``+restart_link`` and stops
both links, so it fails there. We checked this by judging the link A half's
record with the bench of ``tb/``::

    FAIL  1 restarts of link A, expected 20
    FAIL  the bench measured no restarts, expected 20
    FAIL  the bench failed on the replay's outputs
    FAIL  the judging run drove other inputs than the record

Two smaller changes shorten the check further. The record is its own target
(``check-sdf-record``), which needs only the netlist, so ``make signoff`` starts
it at once beside the wait for the parasitics instead of after the SDF is
written (2 min). The record also builds the judging bench, once, beside its own
build, and every replay uses it. In release 1.2 each replay built that bench at
its end, which took 7 to 9 min after the simulation (the slow restart replay
ended at 07:02:11 and its judgement at 07:10:48). A passed record of the same
netlist, bench, tools and runs is kept, so ``check-sdf`` after
``check-sdf-record`` replays at once.

The halves were replayed whole on the release 1.2 netlist with its slow and
fast SDF, outside ``make signoff``, four at a time on one thread each, from a
record made with the patched bench. Each was then judged by the bench. Here
the judging bench was still built at the end of each replay, on one thread,
which takes about 10 of the minutes in the last column.

==================  ==========  ==========  =======  =============================================
Replay              Simulated   Simulation  In all   Result
==================  ==========  ==========  =======  =============================================
link A half, slow   720.1 us    4,971 s     5,684 s  BENCH PASS, 20 restarts within 479.9 ns. Three
                                                     decision sets fewer and 52 SPI samples apart
                                                     from the record
link B half, slow   717.2 us    5,020 s     5,749 s  BENCH PASS, 20 restarts within 390.3 ns. Every
                                                     sample as recorded
link A half, fast   720.1 us    4,898 s     5,636 s  BENCH PASS, 20 restarts within 390.0 ns. Every
                                                     sample as recorded
link B half, fast   717.2 us    4,828 s     5,529 s  BENCH PASS, 20 restarts within 390.3 ns. Four
                                                     SPI samples apart from the record
==================  ==========  ==========  =======  =============================================

No replay gave a checker line or a sample at an unknown level, and each
judging run drove the record's inputs change by change. Every restart came back
in service within 1 us, no tag was lost after a release, the lost-tag
counters matched the model, ``SHOTS`` equalled the sets seen with none
dropped, and the configuration read back intact. Each control with
``spi_miso`` inverted failed with 30 errors, the first in the closing
configuration read::

    replay judge: +test=restart +seed=2 +probe=1 +open_loop=1 +restart_link=0 on 153726 output
      changes (22 with an unknown bit): BENCH PASS, 0 errors, exit 0
      20 restarts of link A and 0 of link B, back in service within 479.9 ns, 0 over 1 us
    replay control: ... spi_miso inverted from 648.0 us: bench fail, 30 errors, exit 0
      ERROR 649041.8 ns: restart configuration: register 0014 reads 324edeec, expected 32312113

At the slow corner three restarts of link A lose one probe more than the
record and keep the next probe marker, five probes later, at 479.9 ns. The
whole run's slow replay had one such restart, link A's tenth. The other 77
restarts take the record's 380.0 to 390.3 ns.

The record with the judging bench built beside it took 536 s on two threads
each, and a second call with the same inputs kept it in 0.4 s. A judgement
with that bench took 12 s in place of 7 to 9 min.

=======================================  ====================  =========================
Time in ``make signoff``                 Release 1.2 (run)     With the halves (predicted)
=======================================  ====================  =========================
Record passed                            04:32:50              04:31
Workload replays judged                  06:18, 06:19          06:11
Restart replays judged                   07:03, 07:10          06:11 (halves)
``check-sdf`` passed                     07:10:49              06:11
Whole ``make signoff``                   6 h 8 min             5 h 9 min
=======================================  ====================  =========================

The prediction takes the release 1.2 run's times for everything that this
change leaves alone: the flow to 04:22, the SDF written by 04:25, 4 min to
build each replay, the workload's 5,733 s, and the 24 min of the supply
current reports after ``check-sdf``. The record is put at its 536 s here, the
halves at 5,720 s and each judgement at one minute. Two simulations more run
beside the sign-off run in its first hour, and replays 10% slower than
predicted would still end the run at about 5 h 19 min.

The ``make`` targets were run on the release 1.2 layout with the replays cut
to 20 us and the link A half alone (``SDF_REPLAY_LIMIT_US=20
SDF_RUNS=restart_a``), with sign-off's parasitics of that layout.
``check-sdf-when-ready`` recorded at once, wrote the four SDF files beside
the record, replayed at both corners and shifted every chain, and passed in
1,373 s. ``check-sdf`` then kept that record and passed in 707 s. The self-tests
``sdf_corner`` and ``sdf_netlist``, run by hand with the commands of
``own-checks-selftest``, fail as they should on the link A half's record.

The whole ``make signoff`` was not run with this change, so its time is a
prediction. The workload and scan shift replays were not made whole again,
since their records and netlists are unchanged. ``make signoff`` does not yet
set ``SDF_BENCH_DIR`` to the patched copy of ``tb/``, and until it does,
``check-sdf`` fails at the record.

