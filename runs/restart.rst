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
* The first tag kept after the restart. It is merged no later than its
  capture at the pins plus 17 core cycles of entry latency (see the
  specification, Latency) plus its own wait in the reorder buffer, its offset
  above ``MIN_OFFSET_x``. The pins do not show the merge, so this is the
  figure's definition.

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

Every restart, with probe tags
------------------------------

With ``+probe=1`` (``+test=restart +seed=2 +probe=1``, the last run of the
second set) the restart run measures all 40 restarts, the 1 us stops and the
idle starts included, and fails when one of them is back in service later
than 1 us after its first edge.

From the first edge after the clock returns, the front end sends probe tags
back to back. A ready front end first completes the probe whose first beat is
on the pins at that edge. We made the probes markers, because a photon after a
hold is rejected until its link has released a marker again (the
specification, Resets, and Window at the reorder buffer output), while a
marker is only ever merged or lost. On the marker link each merged marker
opens a shot and closes the one before. Shots closing every two cycles would
overrun the decision port, which takes 9 core cycles a set and queues one, so
there only every fifth probe is a marker and the four between are photons.
Every probe uses the pixel with the link's least offset and carries the time
that the other front end sent last, advancing by at least 10 ns per probe, so
it waits neither in the reorder buffer nor at the merge. In a first version
the probe markers kept the marker pixel's offset, waited at the merge and then
closed shots back to back, and 1 to 3 decision sets were dropped in 4 of 8
seeds.

The front end cannot see at the pins when a probe is kept. On the marker link
the first decision set that starts more than 350 ns after the first edge shows
it, since only a kept probe marker closed by the next one gives a set that
early, and the probes stop there. On the other link they run for 1 us. The
traffic then resumes at the next marker whose time keeps the raw order, so no
photon is judged against a probe marker.

``LOST`` of the restarted link is read 600 ns after the stop and 1.6 us after
the first edge. A 1 us stop leaves no room for the first read, so for those the
stop is made inside the read, and its counter sample falls about 550 ns after
the stop, once the link has been flushed. The tags lost after the first edge
are the first ones sent, because only tags received during the hold are lost
and a link that has inserted cannot produce a late tag. The first tag kept is
therefore the first marker at or after that count. Back in service is its
capture plus 17 core cycles of entry latency, as in the release figure, plus
its offset above ``MIN_OFFSET_x``, which is 0.3 ns at most for the probes.

The probe shots belong to no shot of the reference model. Decision sets that
start from 350 ns after the first edge of a marker link restart until 700 ns
after its traffic resumes come only from probe shots, and they are not
compared. Every other set is matched to the model as before, ``SHOTS`` must
equal the sets seen and ``DECISIONS_DROPPED`` must stay 0. Every counter, the
other link's ``LOST`` around each long stop, and the configuration are checked
as in the release run.

The run prints one line per restart and a ``COVER`` line per bin, and it fails
on an empty bin. One case from the RTL run::

    restart link A stop 1 idle: stop 307453.6 ns, first edge 310966.2 ns, 10 lost,
      first not lost +220.0 ns, first kept +220.0 ns (probe), back in service 390.0 ns

=============================================  ================  ==================
Seed 2, ``+probe=1``                           RTL               Final netlist
=============================================  ================  ==================
Restarts measured                              40 of 40          40 of 40
Worst back in service (``restart_all_ns``)     390.3 ns          390.3 ns
Restarts over 800 ns, over 1 us                none, none        none, none
Ready starts (18), first kept captured         +210.0 ns         +210.0 ns
Idle starts (22), first kept captured          +220.0 ns         +220.0 ns
Tags lost after each first edge                10                10
Tags lost after the release                    0                 0
``SHOTS``, sets seen, ``DECISIONS_DROPPED``    539, 539, 0       539, 539, 0
Run time (Verilator)                           3.3 s             3.5 s
=============================================  ================  ==================

Every restart gives 380.0 to 380.3 ns after a ready start and 390.0 to
390.3 ns after an idle one, on both views. The worst are the 12 idle starts of
link B at 390.3 ns, and no restart comes near 800 ns. The RTL run used the
Verilator build of
``signoff run signoff/pontedera.toml --only design,bench`` on this checkout.
The netlist run is the project's restart check (``make check-restart``) on
the final netlist of the release layout, in Verilator with the cells'
functions from their Liberty and no delays. The check took 2 min 44 s with
its build, on two threads. It kept its first run (``+test=restart +seed=1``),
which gave 439.1 ns from the edge and 989.3 ns from an idle start, as
before. The RTL probe run also passed
on seeds 1 and 3 to 20, with a worst restart between 390.0 and 400.0 ns. The
400.0 ns case lost 11 probes instead of 10.

A copy of the RTL whose link monitor waits for 80 instead of 16 cycles of
clock activity before it releases the hold fails the probe run, with
restarts at 1,020.1 to 1,089.8 ns until the run stops at 30 errors. There the
first tag not lost on the marker link was a photon, and the first kept marker
came 60 ns after it. The release run fails on that copy too, on tags lost
after 350 ns. The netlist check
fails as it should with a limit of 100 ns, on both of its runs.

What the measurement leaves out:

* The pins do not show the merge, so back in service is the capture of the
  first kept tag plus the entry latency. A kept tag that then waits at the
  merge for the other link's horizon is not charged for that wait. On the
  marker link the next section bounds it at the pins.
* The probes have the least offset. A first tag at the top of the 220 ns
  offset spread would wait up to 220 ns longer in the reorder buffer, which
  still leaves the worst restart near 610 ns.
* On the marker link only every fifth probe is a marker, so the first kept
  tag can lie up to four probes (80 ns) after the first tag not lost. In the
  runs on the design as it is, 10 or 11 tags were lost and the first tag not
  lost was a marker.
* The probe shots' decision sets are not checked, and the netlist ran without
  delays.
* A copy of the merge without the waiting rule's guard still passes, because
  the probes carry the other link's current time and are never late. The same
  holds for a copy in which a stop during the release leaves the hold count
  at 1 instead of 0, since no stop falls in that window.
* Without ``+probe`` the 12 runs of the first set give the same output as
  before, line for line.

Merge seen at the pins
----------------------

Back in service above is the capture of the first kept tag plus the entry
latency, which ends at the merge input. Since the idle bound (the
specification, Merge) that tag then waits at the merge while the other link
issues the tags that it held back during the hold, about 50 tags at full load.
The specification counts a link as back in service when one of its tags is
merged (Link stop and restart), so the figure above leaves that wait out.

The probe run therefore also takes, for each restart of the marker link, the
rise of ``dec_valid`` for the first decision set that starts more than 350 ns
after the first edge. That set comes from the shot opened by the first kept
marker, and it cannot start sooner than 3 core cycles after that marker is
issued: the close follows an issue by one cycle at the earliest (Latency) and
the first word leaves 2 cycles after the close (Decision latency). A later
close or a set still being sent only delays it. The set's start less 30 ns is
then an upper bound on the merge, and the run prints it per restart, prints
the worst as ``FIGURE restart_merged_ns`` and fails when one is over 1 us. An
open-loop replay of a netlist prints the bound without judging it, because
the netlist's own release timing can lose one more probe, and the first kept
marker, every fifth probe, then comes 100 ns later.
Link B's markers open no shot, so the pins cannot show when its first tag is
merged. Its restarts are only counted::

    restart link A stop 1 idle: first probe set +903.8 ns, first kept marker merged by +873.8 ns
    20 restarts with their first merge seen at the pins, 20 without (link B opens no shot), 0 merged over 1000.0 ns

The bound is late by the time the shot stays open, which is until the next
probe marker is merged. A scratch build of the bench that also logged the
merge's issue register put the bound 30 to 130 ns (98 ns on average) after the
real issue, over the 280 marker-link restarts in the table below, and never
before it. ``+restart_merge_limit_ns`` can lower the limit to show that the
check fails, and a value above 1 us is refused as an error. At seed 2 a limit
of 400 ns failed all 20 marker-link restarts, and 900 ns failed stop 16 alone
(931.2 ns).

====================================  =======================  =================  ==================
RTL run, ``+test=restart``            ``restart_merged_ns``    Issue logged       ``restart_all_ns``
====================================  =======================  =================  ==================
``+probe=1``, seeds 1 to 13           928.9 to 990.3 ns        821.0 to 890.3 ns  390.0 to 395.5 ns
``+seed=3 +probe=1 +restart_link=0``  959.3 ns                 853.7 ns           391.7 ns
``+seed=3 +probe=1 +restart_link=1``  none (0 of 20 restarts)  none               390.8 ns
``+seed=2 +probe=1 +open_loop=1``     975.6 ns                 not logged         390.3 ns
====================================  =======================  =================  ==================

Every run passed, and every other line of their output, including the figures
of ``+test=restart +seed=2`` without probes, is as before. The worst bound,
990.3 ns at seed 6 against an issue at 890.3 ns, leaves under 10 ns to the
limit, so a seed whose merge is near 900 ns can fail on the bound's lateness
alone. The netlist views have not been run with this check.

Hand-off
--------

=============================================  ================  ==================
Requirement                                    RTL               Final netlist
=============================================  ================  ==================
Other link matches the reference model         pass              pass
Back in service within 1 us                    715.7 ns          439.1 ns
Back in service, all 40 restarts (probe run)   390.3 ns          390.3 ns
Merged, 20 marker-link restarts (probe run)    931.2 ns          not run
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
