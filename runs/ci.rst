CI on a clean checkout
======================

``.ci/run`` was run on a fresh clone of commit ``c6c892a`` with an empty
``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` in
the environment. It calls ``make ci``, which runs the function checks
(``signoff run --only lock,design,bench,mutants -j 6``) beside the flow
(``make synth-check``, ``make check-floorplan`` and the early sign-off on the
placed database).

================================  ==========  ========================================
step                              result      note
================================  ==========  ========================================
lock                              N/A         the clone has no locked folder beside it
design                            pass        14 of 14
bench                             pass        15 of 15 items, 67 s
mutants                           fail        24 of 30 all (bar 26), control bar met
synthesis and both SDC checks     pass        constraints clean before and after the tree
floorplan check                   pass        every item, and the swapped table fails
early sign-off, placed database   PARTIAL     lock, constrained, sdc, exceptions pass
whole ``make ci``                 6 min 22 s  real time, 36 min of CPU
================================  ==========  ========================================

The mutant check stands in ``signoff/pending`` with its survivors, so the
sign-off verdict of that step is OPEN once the pending list is in the
checkout. The run was made while two other flow jobs used the machine, so its
time is an upper figure.

Last run
--------

The same procedure on the commit that adds the clock-tree and route stages,
with coverage in CI, the mutant tests of runs/mutants.rst and no kit paths in
the environment (``.ci/run`` supplies the defaults): lock N/A, design, bench
(17 items), coverage (3 items) and mutants (2 items) pass, the floorplan check
and the early sign-off pass, exit status 0, 8 min 19 s of real time.

Clean checkout at ``365af87``
-----------------------------

``.ci/run`` on a fresh clone of commit ``365af87`` with an empty ``HOME``
passed in 12 min 18 s (48 min of CPU). The bench had 18 of 18 items (twelve
runs), coverage and mutants passed, the floorplan check passed every item at
52.0% (and failed its two bad inputs, the swapped pad table and the thinned
floorplan), and the early sign-off on the placed database passed exceptions,
constrained and sdc. The run before it, on ``8d84f2f``, failed the early
sign-off's exceptions check: the func constraints still false-pathed setup to
``scan_out``, which the new test_mode gate leaves without a path.

Clean checkout at ``123ff67``
-----------------------------

The same run on commit ``123ff67`` (the testbench waiting for the power-up
reset, the sign-off configuration with its crossings and pad pins) passed in
8 min 32 s: bench 18 of 18 items, coverage, mutants, the floorplan check and
its two bad inputs, and the early sign-off's exceptions, constrained and sdc.
The later commits change only records, pictures and the README.

Clean checkout at ``5eb42a2``
-----------------------------

The same run on commit ``5eb42a2`` (the ECO in rounds, the room fill, the
supply-current script and its bad input) passed in 7 min 26 s (446 s): bench,
coverage and mutants, the floorplan check and its bad inputs, and the early
sign-off on the placed database.

Clean checkout at ``14a130c``
-----------------------------

The run on commit ``14a130c`` (the closing pass's records) passed in 9 min
6 s (546 s): bench 18 of 18 items, coverage, mutants, the floorplan check and
its bad inputs, and the early sign-off's constrained, sdc and exceptions.
The commit after it changes only this record and the README's CI line.

Clean checkout at ``feec6b1``
-----------------------------

The run on commit ``feec6b1`` (the ECO's budget session and round loop, the
verdict script and its bad input, the Liberty views without
``set_driving_cell``, an empty pending list) passed in 8 min 47 s (527 s),
while the sign-off pass's finishing stage ran beside it: bench, coverage and
mutants, the floorplan check and its bad inputs, and the early sign-off on
the placed database.

Clean checkout at ``4fdffb0``
-----------------------------

The run on commit ``4fdffb0`` (release 1.0's note and the README that names
it) passed in 7 min 38 s (458 s). ``make own-checks-selftest`` on the release
layout, run beside it, showed every own check failing on its bad input, the
ECO verdict script's included. The commit after it changes only this record
and the README's CI line.

Clean checkout at ``17fc84c``
-----------------------------

The run on commit ``17fc84c`` (the per-cycle supply current script, its bad
input and record) passed in 8 min 5 s (485 s): bench 18 of 18 items,
coverage, mutants, the floorplan check and its bad inputs, and the early
sign-off. The commit after it changes only this record and the README.

Clean checkout at ``dc0c533`` (release 1.1 RTL)
-----------------------------------------------

``.ci/run`` on a fresh clone of commit ``dc0c533`` (the 62 clock gates and the
designed tree) with an empty ``HOME`` passed in 10 min 43 s (643 s), while a
``make signoff`` ran beside it: lock N/A (no locked folder beside the clone),
design 14 of 14, bench 18 of 18 items on the locked bench, coverage 3 of 3,
mutants 2 of 2, the floorplan check at 51.97% with both bad inputs failing,
and the early sign-off's exceptions, constrained and sdc. The later commits
of release 1.1 change no file that ``make ci`` reads (RTL, bench,
constraints, the flow through placement, the floorplan check, the sign-off
configuration and tests/).

Clean checkout at ``e0a62c0``
-----------------------------

The run on commit ``e0a62c0`` (the floorplan that cuts back the row meeting
the keep-out, and sign-off's grid check on the placed database in ``make
ci``) passed in 9 min 28 s (568 s) while two flow runs used the machine:
design 14 of 14, bench 18 of 18 items, coverage 3 of 3, mutants 2 of 2, the
floorplan check at 51.97% with both bad inputs failing, the early sign-off's
exceptions, constrained and sdc, and the grid check 11 of 11 on the placed
database. The same grid check fails on the placed database of the floorplan
before that commit (25 VSS pins and shapes cut off). The commits after
``e0a62c0`` change only records and the README.

Clean checkout at ``3916d56``
-----------------------------

The run on commit ``3916d56`` (the ECO's buffer for far clock pins and the
``make clock-picture`` target; the flow of the 1.1 release layout) passed in
11 min 12 s (672 s) while two ``make signoff`` runs and a release sign-off
used the machine: design 14 of 14, bench 18 of 18 items, coverage 3 of 3,
mutants 2 of 2, the floorplan check at 51.97% with both bad inputs failing,
the early sign-off's exceptions, constrained and sdc, and the grid check 11
of 11 on the placed database. The commits after ``3916d56`` change only
records and documents.

Clean checkout at ``a97621f``
-----------------------------

The run on commit ``a97621f`` (release 1.1 as built in the fourth pass: the
tree step's new trunk and balance, the per-cycle current script that dumps
every cell's pin) passed in 9 min 34 s (574 s): design, bench 18 of 18
items, coverage and mutants, the floorplan check and its bad inputs, the
early sign-off's exceptions, constrained and sdc, and sign-off's grid check
on the placed database (11 of 11). The later commit changes only this record.

Clean checkout at ``ab98637``
-----------------------------

The run on commit ``ab98637`` (release 1.2's testbench with its second set
of runs, the merge fix and the SDF check) passed in 25 min 30 s (1,530 s),
with an empty HOME: design, bench 18 of 18 items (861 s), coverage 3 of 3
(869 s), mutants 2 of 2 (1,528 s), the floorplan check, the early sign-off
and the grid check on the placed database. Two layout runs and four
simulations shared the machine, and the CI run was given a lower priority,
so the time is longer than an idle machine's; it has not been timed idle.
The mutant runs now include the six runs of the second set. The later
commits change the SDF replay's comparison, records and documents, none of
which CI runs.

Clean checkout at ``eacc4c1``, idle machine
-------------------------------------------

``.ci/run`` on a fresh clone of ``eacc4c1`` (the release 1.2 records), with
an empty ``HOME`` and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` set, on the 15-core machine with no other job running: exit
status 0 in 24 min 13 s (1,453 s). The function checks (lock N/A, design,
bench 18 items, coverage, mutants) and the flow checks (synthesis and both
SDC checks, the floorplan check with its swapped table failing as it should,
the early sign-off and the placed grid) passed. The time is over the 20
minutes aimed at, because the second set of bench runs adds to the coverage
and mutant runs.

Clean checkout at ``b139873``, function checks at ``-j 20``
-----------------------------------------------------------

Most of the 24 minutes of the run above went into waiting for Verilator
builds. The function checks make five of them (the bench, and one for each set
of runs in coverage and in mutants), and sign-off books four cores for each.
A build spends about six and a half of its seven minutes compiling one file on
one core, the testbench's main process, which Verilator writes as one
coroutine of 144,665 lines (``Vbench_pontedera_tb__1.cpp``). At ``-j 6`` the
builds ran in three waves of two, and the bench's own build started only after
13 minutes.

``make ci`` now runs the function checks at ``-j 20`` (``CI_FUNCTION_CORES`` in
the Makefile), so the five builds start together in the first 20 seconds, and
once they end the mutant runs spread over the cores that the flow leaves free.
A machine with fewer cores should lower that figure. No check, bench run or
flow step changed.

``.ci/run`` on a fresh clone of ``b139873`` with an empty ``HOME`` and only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set passed in 13 min
19 s (799 s, 91 min of CPU). The machine was not idle. Another job ran an
8-thread layout session throughout, and ``uptime`` gave a load of 10.1 before
and 13.2 after, with up to 18 during the builds. The results match the idle
run on ``eacc4c1``: design 14 of 14, bench 18 of 18 items, coverage 3 of 3,
mutants 2 of 2 with the same survivors (3, 31, 97, 106 and 108), the
floorplan check with both bad inputs failing, the early sign-off's
exceptions, constrained and sdc, and the placed grid 11 of 11.

====================================  ====================  ====================
part                                  ``eacc4c1``, idle,    ``b139873``, load 10
                                      ``-j 6``              to 18, ``-j 20``
====================================  ====================  ====================
five Verilator builds ended by        1,172 s               546 s
bench                                 1,193 s               486 s
coverage                              899 s                 561 s
mutants                               1,451 s               798 s
synthesis and SDC checks              124 s                 179 s
floorplan, scan, power grid, place    220 s                 263 s
floorplan check                       13 s                  11 s
early sign-off                        40 s                  48 s
placed grid                           31 s                  69 s
whole ``make ci``                     1,453 s               799 s
====================================  ====================  ====================

The check times are sign-off's own, counted from its start. The flow half
took 433 s idle and 572 s beside the builds and the other job, and still ended
almost four minutes ahead of the mutants.

The run was not repeated on an idle machine. The floor is now the one-core
compile of the testbench's main process. Compiled by hand without
optimisation, the same file takes 52 s, but the compiler options belong to
sign-off, which compiles a long process plainly only when Verilator places it
in the root class.

Clean checkout at ``6cdee1f``, ECO configuration
------------------------------------------------

The function checks now judge the ECO configuration, with the patched
sources that ``make eco-sources`` builds (``signoff/pontedera_eco.toml``).
``.ci/run`` on a fresh clone of ``6cdee1f`` with an empty ``HOME`` passed,
exit status 0, in 1,481 s. It ran at the lowest priority (``nice 19``)
beside a ``make signoff`` with its sign-off run and ten simulations, at a
load of about 20 on 15 cores, so the time says nothing about an idle
machine. Lock N/A (no locked folder beside the clone), design, bench (18
items), coverage and mutants passed, as did the floorplan check with both
bad inputs failing, the early sign-off and the placed grid.

CI at ``b3ae97c``
-----------------

The CI run on a clean checkout of main at ``b3ae97c`` (the ECO
configuration with the function checks at ``-j 20``) passed in 774 s
(12 min 54 s). That is the time that the CI service reported for it; this
record has its total only, not the parts, and the load of the machine that
ran it is not known. The release 1.2 figure was 24 min 13 s on an idle
machine at ``-j 6``.

``make ci`` now also runs ``make check-stretch`` and its bad input (the
decision clock wrapper with its cells' delays, runs/mutants.rst), which took
about 5 s together here.

Clean checkout at ``a075f9f``, idle
-----------------------------------

``.ci/run`` on a fresh clone of ``a075f9f`` (release 1.3's records, the
wrapper's timing test in ``make ci``), with an empty ``HOME`` and only
``PATH`` in the environment, on this machine with nothing else running,
passed in 767 s (12 min 47 s), exit status 0. The wrapper's timing test
passed and failed on its bad input as it should, and lock N/A (no locked
folder beside the clone), design, bench, coverage and mutants passed
(SIGNOFF PARTIAL, as the function checks alone give), with the flow half's
floorplan check, early sign-off and placed grid.

Clean checkout at ``b58f386``, beside a release run
---------------------------------------------------

``.ci/run`` on a fresh clone of ``b58f386`` (the sources with release 1.3's
function folded in, the spare groups and four balanced chains), with an
empty ``HOME`` and only ``PATH`` in the environment, under ``nice -n 10``
beside a release run of 8 threads on this 15-core machine, passed in 749 s
(12 min 29 s), exit status 0. Besides the checks of the ``a075f9f`` run it
ran the spare check on the placed database and its two bad inputs (a core
group deleted, a spare input left open), each failing as it should, and the
floorplan check's new items (chain balance 0.08%, spare flops off the
chains). The CI service's own run of the landed commit is recorded when it
reports.

Clean checkout at ``faaa417``, beside a sign-off run
----------------------------------------------------

``.ci/run`` on a fresh clone of ``faaa417``, run the same way under
``nice -n 10`` beside a sign-off run of 8 threads, passed in 854 s
(14 min 14 s), exit status 0, with the same checks as at ``b58f386``.
Later commits change documents, records and the repair rounds' script
(``flow/scripts/eco.tcl``), which CI does not run.

Clean checkout at ``8f03c07``, the release 1.4 records
------------------------------------------------------

``.ci/run`` on a fresh clone of ``8f03c07`` (release 1.4's sources with the
release 1.5 documents and the release records), with an empty ``HOME`` and
only ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` in the environment, beside a
``--release`` sign-off run of 8 threads and a testbench job of 4, passed in
479 s (7 min 59 s), exit status 0: design, bench (18 items), coverage and
mutants, the wrapper's timing test and its bad input, synthesis with both
SDC checks, the floorplan check, the spare check with its two bad inputs,
the early sign-off and the placed grid. The clone has no lock beside it,
so ``lock`` is not applicable there. Later commits change documents and
records only.

Clean checkout at ``a02fdae``, the tag-loss mends
-------------------------------------------------

``.ci/run`` on a fresh clone of ``a02fdae`` (the RTL with the three tag-loss
mends, their tests and documents, the updated models and the restart run's
merge bound), run the same way beside a repair round of their layout
of 8 threads, passed in 770 s (12 min 50 s), exit status 0: bench (18
items), coverage and mutants (26 of 30, the bar, and 17 of 20 of the control
set), the wrapper's timing test and its bad input, synthesis with both SDC
checks, the floorplan check at 51.98%, the spare check with its two bad
inputs, the early sign-off and the placed grid. The survivors were
``idle_bound_b[5]`` stuck at 1 (``tag_merge.sv``), the stretch gate's input
(``decision_clock.sv``) and the two of ``register_file.sv``, and in the
control set those of ``link_monitor.sv`` and the reorder buffer's entry 0.

Clean checkout at ``3955e7f``, the four tag-loss mends
------------------------------------------------------

The check of ``3955e7f`` on a clean checkout of main, run by ``.ci/run`` when
that commit landed, passed in 713 s (11 min 53 s). A fresh clone of
``a7a85d6`` (the same sources without the estimate hold's run record), run
with ``CI_FUNCTION_CORES=6`` beside a whole ``make signoff`` of 8 threads and
a testbench job, passed in 31 min 58 s, exit status 0: on a loaded machine
the testbench builds and the mutant runs queue behind the other jobs, so
that figure is no measure of CI alone.

Clean checkout at ``7e2d71d``, release 1.8
------------------------------------------

``.ci/run`` on a fresh clone of ``7e2d71d`` (release 1.8: the restart probe
run that judges every restart at the merge), with an empty ``HOME``, only
``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` in the environment and
``CI_FUNCTION_CORES=2``, beside a whole ``make signoff`` of 8 threads and a
``--release`` run of 5, passed in 4,203 s (70 min), exit status 0. The
sign-off part's bench check alone took 3,466 s on its 2 cores beside the
other runs, so the figure measures the loaded machine, not CI.
