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
and are reported apart.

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

Hand-off
--------

=============================================  ================  ==================
Requirement                                    RTL               Final netlist
=============================================  ================  ==================
Other link matches the reference model         pass              pass
Back in service within 1 us                    715.7 ns          439.1 ns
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
