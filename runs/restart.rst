Link restart
============

When a link clock stops, the link monitor holds that link's data path in
reset and flushes it, and it releases the link once the clock has run for 16
core cycles. The restart run of the testbench (``+test=restart +seed=2``)
shows this under sustained load. Both links carry full traffic, and the two
link clocks are stopped 20 times each, in a shuffled order, at random phases.
The first four stops fall between the two beats of a tag. Three of every four
stops last 3.4 to 4.5 us (7 us with a status read) and are measured; the
fourth lasts 1.0 to 1.3 us and is not. After half of the restarts the front
end already has a first beat on the pins at the first edge, and after the
others it starts idle.

The run records the following for every measured restart:

* ``LOST`` of the stopped link 600 ns after the stop and 1.6 us after the
  first edge. The difference, less the tags still in the receiver at the
  stop, is the number of tags lost after the restart.
* ``LOST`` of the other link before the stop and after the restart. It must
  not change.
* The first tag kept after the restart. It reaches the merge input no later
  than its capture at the pins plus 17 core cycles of entry latency (see the
  specification, Latency) plus its own wait in the reorder buffer, its offset
  above ``MIN_OFFSET_x``. This run's figure ends there. The tag can then wait
  at the merge, which only the probe run below judges.

At the end the run waits for a quiet point, checks every counter and every
decision set against the reference model, and reads back the configuration
and 24 map words.

Results
-------

The run was made with the bench of ``signoff run signoff/pontedera.toml
--only lock,design,bench`` on the RTL of this checkout. Link periods were
9.9973 ns (A) and 9.9984 ns (B).

=============================================  ================  ================
Criterion                                      Link A            Link B
=============================================  ================  ================
Stops, of which measured                       20, 16            20, 14
Tags received                                  21,473            21,547
Tags merged                                    21,010            21,086
Tags rejected (outside a window)               198               241
``LOST`` at the end                            265               220
Received − merged − rejected                   265               220
Tags lost after the measured restarts          62                59
Other link's ``LOST`` during a restart         unchanged         unchanged
=============================================  ================  ================

=============================================  =======================================
Figure                                         Value
=============================================  =======================================
Worst time back in service, front end          715.7 ns (limit 1 us), 11 restarts
sending at the first edge
Worst time back in service, front end idle     1,050.1 ns, 19 restarts (not held to
at the first edge                              the limit, see below)
Decision sets, ``SHOTS``                       431 and 431, none dropped
Configuration and map after 40 stops           intact (every register, 24 map words)
=============================================  =======================================

The specification's 1 us applies with the front end sending at full rate from
the first edge. In the bench traffic the photons of a shot come in the first
half of each microsecond, so a front end that starts idle may send nothing for
several hundred nanoseconds. Those restarts measure the traffic gap as well
and are reported apart. The probe run below measures every restart without
the gap and holds it to the limit.

Tags lost after the release
---------------------------

A first version of the run counted seven tags in seven restarts as lost after
the release, since they were dropped after the first edge. Probes in a copy of
the bench showed that each was captured before the stop. The receiver writes
a tag two edges after its second beat, so a tag whose second beat came at
either of the last two edges before a stop is still in the receiver, and the
specification (Resets, and Link stop and restart) has it dropped and counted
at the first edge after the restart. One case::

    307443.6 ns  second beat of tag T captured
    307453.6 ns  last edge before the stop, T paired in the receiver
    310966.2 ns  first edge after the restart, T dropped (write not open)
    311020   ns  LOST of link A counts it
    311220   ns  core side leaves the hold
    311440   ns  first insert while waiting; every later tag merged, none late

The run now counts the tags still in the receiver at the stop and fails on any
other loss after the release (``FIGURE restart_lost_after_release 0``). The old
allowance fails on the current RTL with seven errors, and a copy of the RTL
that lets the horizon estimate jump while the link is inactive fails the new
check (52 tags lost after one restart). The merge popped no late head in the
whole run. Not covered: the waiting rule's guard in the merge (a copy without
it still passed), and a first tag that arrives after the wait has run out,
which this traffic never produces.

Every restart at the merge
--------------------------

With ``+probe=1`` (``+test=restart +seed=2 +probe=1``, in the second set of
runs) the restart run holds every one of the 40 restarts of both links to
1 us at the merge, the 1 us stops and the idle starts included, and judges
each from the chip's own answers at the pins. The main set's
``+test=restart +seed=2`` has no probes and is unchanged.

From the first edge after the clock returns, the front end sends probe tags
back to back on pixel 120, which the run maps to site 55 at the link's least
offset. No traffic tag uses that pixel or that site. Every fifth probe is a
marker, and the four photons between follow it 10 ns apart, so they fall 10
to 40 ns into its window. A probe marker carries the time that the other
front end sent last, so it is never late at the merge. The probes stop at the
first decision set after the first edge that has site 55 bright, or 1 us after
the first edge, and the traffic resumes at its next marker.

The probes can only open shots on the marker link, so before every long stop
of the other link the run moves ``MARKER_LINK`` to it. The ``CONTROL`` write
starts 1.9 us ahead of the stop, and its frame waits before rising edge 56
until 350 ns after the stop, when the stopped link has been flushed and none
of its markers is on the way to the merge. The 1 us stops leave no room for
that write beside their ``LOST`` read, so the run places each of them on the
link restarted just before, which is already the marker link, and still stops
each link 20 times.

A probe set starts at the pins no sooner than 7 core cycles after the merge
issues the marker that opens its shot. The four photons and the next marker
take 5 issues, the shot closes at the earliest in the cycle of that issue
(specification, Shots), and the first word leaves 2 cycles later (Decision
latency). Nothing else closes the shot sooner, because the other link cannot
issue past a probe that is still waiting, and the probes lie well inside the
window. Site 55 is bright only if the photons were counted inside the shot.
The rise of ``dec_valid`` less 70 ns is therefore an upper bound on the
restarted link's first merge. The run prints it for every restart, prints
the worst as ``FIGURE restart_merged_ns`` and fails on a restart over
``+restart_merge_limit_ns`` (1,000 ns, and a higher value is refused) or
without a probe set. Open-loop runs judge it too, since the bound needs no
knowledge of which probe was kept. The earlier figure, the first kept tag's
capture plus 17 cycles plus its offset, ends at the merge input and is only
printed (``FIGURE restart_merge_input_ns``). One case::

    restart link B stop 8 ready: stop 492259.4 ns, first edge 496410.0 ns, 11 lost,
      first not lost +230.0 ns, first kept +309.9 ns (probe), at the merge input +479.9 ns
    restart link B stop 8 ready: first probe set +930.0 ns, back in service by +860.0 ns
    40 restarts judged at the merge, 0 back in service later than 1000.0 ns or not seen

A scratch copy of the bench that also logged the merge's issue register put
the bound 30 to 80 ns after the restarted link's first issue, over the 160
restarts of the five RTL runs below, and never before it.

=======================================================  ==================  =============================  ===============
Run                                                      Judged at merge     ``restart_merged_ns``          Result
=======================================================  ==================  =============================  ===============
Before, RTL, ``+seed=2 +probe=1``                        20 of 40 (link A)   931.2 ns                       pass
Before, RTL, ``+open_loop=1 +restart_link=0``            none (printed)      955.9 ns                       pass
Before, RTL, ``+open_loop=1 +restart_link=1``            none                none                           pass
RTL, ``+seed=2 +probe=1``                                40 of 40            938.5 ns                       pass
RTL, ``+seed=1 +probe=1``                                40 of 40            913.8 ns                       pass
RTL, ``+seed=3 +probe=1``                                40 of 40            935.3 ns                       pass
RTL, ``+seed=2 +probe=1 +open_loop=1 +restart_link=0``   20 of 20            933.2 ns                       pass
RTL, ``+seed=2 +probe=1 +open_loop=1 +restart_link=1``   20 of 20            923.3 ns                       pass
Final netlist, no delays, ``+seed=2 +probe=1``           40 of 40            938.5 ns                       pass
=======================================================  ==================  =============================  ===============

The netlist row is ``make check-restart`` on the final netlist of the layout
about to be released (its RTL equals this checkout's), in Verilator with the
cells' functions from their Liberty and no delays. Every restart line matches
the RTL run's, and the check took 12 min 39 s with its build on three
threads. Its first run, ``+test=restart +seed=1`` without probes, gave
439.1 ns from the edge and 989.3 ns from an idle start, as before. Without
``+probe`` every run gives the same output as before, line for line. The
probe run simulates 1.00 ms instead of 0.995 ms, and each open-loop half
about 1% longer, at the same CPU time within the noise (2.08 s against
2.03 s, five runs each).

A lower limit shows the check failing. At ``+restart_merge_limit_ns=900``
the RTL run fails five restarts of both links::

    ERROR 359220.1 ns: link 1 stop 1 (ready, first edge 352351.5 ns): first probe set +1008.5 ns,
      so its first marker was merged by +938.5 ns, over 900.0 ns
    ERROR 559068.6 ns: link 0 stop 9 (idle, first edge 552206.9 ns): first probe set +993.1 ns,
      so its first marker was merged by +923.1 ns, over 900.0 ns
    40 restarts judged at the merge, 5 back in service later than 900.0 ns or not seen
    BENCH FAIL (5 errors)

and ``+restart_merge_limit_ns=1200`` is refused as an error. The netlist
check's self-test (``RESTART_LIMIT_NS=100``) fails both of its runs::

    FAIL  restart_ns 439.1 ns over the limit of 100.0 ns
    FAIL  restart_merged_ns 938.5 ns over the limit of 100.0 ns
    restart_netlist: FAIL

What the runs leave open:

* The main set's ``+test=restart +seed=2`` and the netlist check's first run
  (``+seed=1``) have no probes. Their figure ``restart_ns`` is the estimate at
  the merge input, and their idle starts are printed but not held to the
  limit. Every restart is held at the merge only in the probe runs.
* The bench moves ``MARKER_LINK`` during traffic, which the integration notes
  (Host rules) ask the host not to do. It relies only on the outcome that the
  interface document gives for that write (a shot open at that time may see
  either value). No marker of the new marker link is in flight, and the old
  marker link's next marker comes after the open window's end, so that shot
  closes in the same cycle under either value. The model leaves every shot
  whose marker was captured from 1.6 us before the write on open to either
  outcome.
* The probes take the link's least offset. A first tag higher in the offset
  spread would wait longer, as the specification describes (Link stop and
  restart), and no run covers that case.
* The probe shots' decision sets are counted but not compared with the model.

Release layout
--------------

``make signoff`` at ``7e2d71d`` on the release 1.6 layout ran this bench in
the netlist check and in the SDF replays (``make check-sdf``), and passed.
The netlist check's probe run judged all 40 restarts at the merge, the worst
at 938.5 ns, as on RTL. The replays with the layout's delays are open-loop
halves of the probe run, recorded in Verilator and replayed in Icarus with
the SDF of each corner, and the bench judged each from the netlist's own
answers:

===============================================  ===============  ===============
Replay, 20 restarts each                         slow corner      fast corner
===============================================  ===============  ===============
link A restarted (``+restart_link=0``)           941.0 ns         936.5 ns
link B restarted (``+restart_link=1``)           931.1 ns         916.5 ns
===============================================  ===============  ===============

Every replay ended ``BENCH PASS, 0 errors``, with no restart over 1 us, for
example::

    replay judge: +test=restart +seed=2 +probe=1 +open_loop=1 +restart_link=0 on 154636 output changes (23 with an unknown bit): BENCH PASS, 0 errors, exit 0
      20 restarts of link A and 0 of link B, back in service within 941.0 ns, 0 over 1 us (judge.log lists each)

Each replay took 3,952 to 4,163 s of simulation beside the sign-off run.

Hand-off
--------

=============================================  ================  ==================
Requirement                                    RTL               Final netlist
=============================================  ================  ==================
Other link matches the reference model         pass              pass
Back in service, release run, merge input      715.7 ns          439.1 ns
At the merge, all 40 restarts (probe run)      938.5 ns          938.5 ns, no delays;
                                                                 941.0 ns with delays
``LOST`` equals the tags discarded             pass              pass
Configuration intact                           pass              pass
Tags lost after the release                    0                 0
=============================================  ================  ==================

Final netlist
-------------

The project's restart check (``scripts/checks/restart_netlist.py``, in
``make signoff``) ran the same bench with ``+test=restart +seed=1`` on the
final netlist of the frozen RTL's routed layout (runs/frozen_pass.rst), in
Verilator with the cells' functions from their Liberty and no delays. No
delay was annotated: write_sdf gives an SDF that Icarus reads once escaped
names are renamed, but Icarus cannot compile the bench, and 2 us of a small
netlist run had not finished in 7.5 minutes with the SDF. The run passed
with every criterion checked, on a different seed from the RTL run, so the
figures differ:

=============================================  ================  ================
Figure                                         Link A            Link B
=============================================  ================  ================
Stops, of which measured                       20, 15            20, 15
Tags lost after the measured restarts          46                65
=============================================  ================  ================

Worst time back in service 439.1 ns with the front end sending at the first
edge, 989.3 ns from an idle start, and no tag lost after the release.

Closing pass
------------

The own restart check inside ``make signoff`` ran on the closing pass's final
netlist (``build/pontedera/final.v``, flow of commit ``5eb42a2``), again
without delays: 30 restarts, the worst back in service after 439.1 ns
(limit 1,000 ns), no tag lost after a release, and the check passed.

Sign-off pass
-------------

The own restart check inside ``make signoff`` ran on the sign-off pass's final
netlist (``build/pontedera/final.v``, ECO of commit ``792ea89``, ``make
signoff`` at commit ``feec6b1``; runs/signoff_pass.rst), again without delays:
30 restarts, the worst back in service after 439.1 ns (limit 1,000 ns),
989.3 ns from an idle start, no tag lost after a release, and the check
passed.

Release 1.2
-----------

The own restart check inside ``make signoff`` at ``f14a110`` ran on the final
netlist of the release 1.2 layout (the merge fix, a new pass), without
delays, and passed both runs: ``+test=restart +seed=1`` with 30 restarts
measured, 439.1 ns from the edge and 989.3 ns from an idle start, and
``+test=restart +seed=2 +probe=1`` with all 40 restarts within 390.3 ns and
none over 800 ns. The runs with the layout's delays are in runs/sdf_sim.rst:
they reproduce the probe run through link A's fifth restart and then part
from the record, so the criteria with delays are not judged.
