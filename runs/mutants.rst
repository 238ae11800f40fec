Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control
logic, and the benches must catch 26 and 14 of them.

First run
---------

The first attempt did not start: with no mutant on, the workload run failed on
the RTL as Yosys reads it, because the threshold registers 1 to 7 read back
zero::

    ERROR 321810.7 ns: configuration loaded: register 0011 reads 00000000, expected 22312223

Two faults lay behind it. The register file's gated banks re-tested an enable
that falls on the gated edge, and the counters and response register took data
that changes on that same edge, so in zero-delay simulation the gated clock
raced its own data. The threshold write also used a variable part select that
read back zero for words 1 to 7 in the Yosys view. The counters and response
register now use plain enables, the gated banks load on every gated edge, and
the threshold write selects its word with a constant index.

Second run and the answers
--------------------------

=====================================  ==========  ==========
item                                   second run  third run
=====================================  ==========  ==========
all modules (bar 26 of 30)             24          28
control logic (bar 14 of 20)           met         19 of 20
bench runs                             9           11
bench time (s)                         16.5        23.3
=====================================  ==========  ==========

Each survivor of the second run got a test: link B as the marker link
(``marker_b``), site counts from 4 through saturation against thresholds 5 to 15
in both count banks (``marker_b``), a second page swap back to page 0
(``swap``), a test-mode run with every domain on ``core_clk`` (``test_mode``),
and a full link A FIFO behind a silent link B with a 20 us latency bound
(``burst``). None of the new tests failed on the unmutated RTL.

Three survivors stay. A map A access also decoded as a local access answers
zero early, but the map's answer overwrites it before the SPI target takes the
response at rise 32, so only a read answered after the SPI budget would show
it. A histogram read pending while a new request starts cannot happen, because
the read finishes in 24 core cycles and the next request comes a frame later.
A one-cycle change of the minimum link hold moves the FIFO flush by one cycle,
which only moves tags between two outcomes that the interface leaves order free.

Release 1.1 RTL
---------------

The 62 clock gates of release 1.1 changed the RTL after the freeze, and the
testbench is now locked, so no test could be added. ``signoff run --only
coverage,mutants`` on the 1.1 RTL passed: lines 98.3%, branches 98.0%, 28 of
30 mutants over all modules (bar 26) and 17 of 20 in control logic (bar 14).
Five mutants survive, as mutants/mutants.csv of that run gives them:

============  ==============================  ====================================================
draw          place                           change
============  ==============================  ====================================================
all 3         ``register_file.sv:119``        ``hist_req`` stuck at 0 in the ``busy`` term
all 31        ``register_file.sv:126``        ``request_map_a`` stuck at 0 in ``request_local``
control 97    ``link_monitor.sv:189``         bit 0 of the ``hold_cycles`` constant inverted
control 103   ``coincidence_sorter.sv:154``   group 6 saturation test of ``counts_1`` stuck at 1
control 107   ``reorder_buffer.sv:196``       ``g_entry[1].lower_not_after`` stuck at 0
============  ==============================  ====================================================

The first three are the survivors argued above for release 1.0. The last two
sit in code that the gates changed: the sorter's per-group saturation test
and the reorder buffer's shift condition of entry 1. No test of the locked
bench saturates a site of group 6 in bank 1 or reaches that ordering of entry
1, and they stay listed as misses.

Release 1.2
-----------

The testbench has left the lock, so release 1.2 adds a second set of runs
beside the first (``[[extra_bench]]`` in signoff/pontedera.toml, the same
bench top with other plusargs). The twelve runs of the first set are
unchanged and give the same output line for line. The second set counts for
sign-off's coverage and mutants checks, and ``--release`` counts the first
set alone.

=====================================  ==========================================================
Run of the second set                  Aimed at
=====================================  ==========================================================
``test=reorder,seed=21``               Out-of-order bursts on each link alone that insert at
                                       every position at every fill level (66 bins a link), at
                                       every position of a full buffer (11) and with a release
                                       in the insert cycle (11), at ``REORDER_DEPTH`` 11.
``test=saturate,seed=22``              Every site at 16 to 19 photons and another at exactly 15,
                                       in both count banks, with every threshold at 15 (32 bins:
                                       group, bank, at and past 15).
``test=merge_wait,seed=23``            Each link held with ``LINK_x_RESET`` while the other runs,
                                       its first tags reaching its buffer inside the wait behind
                                       the other link's marker, and a second hold in which the
                                       wait runs out before a 3 us old marker (4 bins).
``test=spi_limits,seed=24``            Frames cut by CS_N and followed at the 40 ns minimum,
                                       histogram reads followed by the earliest next request,
                                       reads of the busy histogram bank, map A reads around a
                                       link A restart, a link B restart and a page swap (7 bins).
``test=hold_edge,seed=25``             Link B stops at 1 us and one core or link cycle either
                                       side, restarts that end before, at and after the release,
                                       and ``LINK_B_RESET`` around the release, each with its
                                       ``LOST`` bounds (9 bins).
``test=restart,seed=2,probe=1``        Every restart measured with probe tags (runs/restart.rst).
=====================================  ==========================================================

Each run prints ``COVER <bin> <hits>`` and fails on an empty bin. Each test
was seen to fail with its mutant in (a one-line edit in a scratch copy of the
RTL), or on copies with other planted faults where the mutant stays alive.

``merge_wait`` found a fault in the merge (doc/design_review.rst, R4-01): on
every seed tried, a waiting link's first marker and 20 photons were lost.
The test stays as written, and the RTL is fixed.

``signoff run signoff/pontedera.toml --only lock,design,bench,coverage,mutants``
on the release 1.2 RTL (the merge fix included), both sets:

=====================================  ===================  ===================
item                                   release 1.1 RTL      release 1.2 RTL
=====================================  ===================  ===================
lines, both sets (first set)           98.3% (98.3%)        98.9% (98.3%)
branches, both sets (first set)        98.0% (98.0%)        98.5% (98.0%)
all modules (bar 26 of 30)             28                   28
control logic (bar 14 of 20)           17                   17 (16 by the first set)
=====================================  ===================  ===================

The RTL change moved the draw, so the control set is not the same 20. The
survivors and what was tried:

============  ==============================  ==========================================================
draw          place                           what was tried
============  ==============================  ==========================================================
all 3         ``register_file.sv:119``        ``spi_limits``: histogram reads followed by the earliest
                                              request that the next frame can make (100 core cycles
                                              later), and reads of a histogram bank that both links
                                              update, which wait the full 16 cycles. The read ends
                                              within about 24 cycles, before any new request.
all 31        ``register_file.sv:126``        ``spi_limits``: cut frames, map A reads around a link A
                                              restart, in a backlog and at a page swap. The map's
                                              answer overwrites the early local one before the SPI
                                              target takes it at the fall after rise 32.
control 97    ``link_monitor.sv:189``         ``hold_edge``: stops at and either side of 1 us, restarts
                                              that end before, at and after the release, and
                                              ``LINK_B_RESET`` around it. One reset moves one tag from
                                              lost to rejected, an outcome that the interface leaves
                                              free.
control 106   ``tag_merge.sv:96``             None aimed at it. ``active_a`` stuck at 1 beside
                                              ``active_a_seen`` differs only in the cycle after link A
                                              goes inactive, when the term before it already makes
                                              link B's head eligible. Proved equivalent at the unit
                                              (below).
control 108   ``reorder_buffer.sv:196``       ``reorder``: every insert position at every fill level.
                                              The mutant is entry 0's data mux, and entry 0's gated
                                              register loads only when the mux condition is already 0,
                                              so no input shows it; sign-off's prover cuts the gate.
                                              Proved equivalent at the unit (below).
============  ==============================  ==========================================================

The arguments for 3, 31 and 97 are reasoning, not proofs. Draws 106 and 108
have unit-level proofs (Formal proofs of survivors, below), and draw 97 was
shown to differ at the unit. All five stay listed as survivors of sign-off's
draw. The sorter's group 6
survivor of release 1.1 is caught by ``saturate``. The reorder buffer's
survivor of release 1.1 (draw 107, now 108) is the same entry 0 mux. A copy
with entry 1's own shift condition stuck at 0 fails ``reorder`` and
``merge_wait``, and copies of the merge without the waiting rule's terms
fail ``merge_wait``.

The runs took 2,025 s for the bench, 2,042 s for coverage and 2,465 s for the
mutants, on a machine shared with a layout run.

Formal proofs of survivors
--------------------------

For draws 106 and 108 we built a miter of each unit: the original module and
a mutated copy side by side, driven by the same free inputs and the same
reset, with an assertion that every output is equal in every cycle. The copy
is made at build time by ``formal/mutants/make_mutant.py``, which applies one
line edit to the file in rtl/ and renames the module, and refuses to run if
the line has moved. ``make -f flow/formal.mk formal-mutants`` builds the
copies and runs every task under build/formal/mutants, and fails unless each
proof passes and each control fails. It is not part of CI.

===========  ==========================  ======================================================================
draw         place                       edit
===========  ==========================  ======================================================================
control 106  ``tag_merge.sv:96``         ``(active_a && active_a_seen &&`` becomes ``(1'b1 && active_a_seen &&``
control 108  ``reorder_buffer.sv:192``   ``next_entry = entry[i];`` becomes
                                         ``next_entry = (i == 0 && insert && !release_head) ? incoming : entry[i];``
control 97   ``link_monitor.sv:191``     ``hold_cycles <= '0;`` becomes ``hold_cycles <= 4'd1;``
===========  ==========================  ======================================================================

Draw 108 needs a word. Yosys names the net ``not_after[0]`` after its alias
``g_entry[1].lower_not_after``, and the multiplexer that the draw places at
line 196 is entry 0's case of ``if (!not_after[i])``, which keeps the stored
entry when ``not_after[0]`` is 1. With that select stuck at 0, entry 0's
``next_entry`` takes the incoming tag on every insert without a release,
while ``next_valid`` is untouched. The edit at line 192 does exactly that. We
checked it once against the mutant itself: with the select of that
multiplexer tied to 0 in the Yosys view, ``equiv_simple`` and
``equiv_induct`` (undef modelling) proved all 2,423 matched signals equal to
the edited copy. That check is not part of the make target.

Results of ``make -f flow/formal.mk formal-mutants`` on the release 1.2 RTL,
on the shared machine, with SymbiYosys and Yosys 0.69 (yosys-slang front end):

===================  ==================================================  ===========================  ======  ========
task                 what                                                engine                       result  time (s)
===================  ==================================================  ===========================  ======  ========
``merge prove``      draw 106 equivalent                                 smtbmc yices, k-induction 3  pass    below 1
``merge control``    ``!issue_stall`` inverted in ``pick_b`` (line 100)  smtbmc yices, base case      fails   below 1
``waiting prove``    the merge assumption holds in the reorder buffer    smtbmc yices, k-induction 2  pass    1
``waiting control``  ``waiting <= link_hold_core`` at line 430           smtbmc yices, BMC 8          fails   1
``reorder prove``    draw 108 equivalent, depth 11                       smtbmc yices, k-induction 2  pass    27
``reorder control``  entry 0's insert test inverted (line 195)           smtbmc yices, BMC 8          fails   2
``monitor differ``   draw 97                                             smtbmc yices, BMC 40         fails   2
===================  ==================================================  ===========================  ======  ========

Every proof is unbounded: the base case and the induction step both pass.
Each control fails on the output assertion. The merge control is the change
of an earlier sign-off draw that ``ties`` caught. The reorder control was
not run on the bench.

Induction does not close on the outputs alone, because the two copies could
differ inside while their outputs agree (the 4096-cycle expiry counters of
the merge, or a buffer entry that is never released). Each miter therefore
also asserts that every register is equal in both copies, and the merge miter
that ``active_a_seen`` is the last cycle's ``active_a``. These assertions are
proved along with the outputs. Registers without a reset start at zero in
both copies, as in sign-off's own prover, and the first cycle is a reset.

The assumptions are these:

* Merge. In the cycle in which a link's ``active`` falls, it is not
  ``waiting``. The specification (Time order, Horizon) keeps a link active
  until its next hold and lets it wait only after the hold ends, and Resets
  gives the hold at least 8 cycles. Without it the proof fails in 3 cycles:
  ``active_a`` low, ``active_a_seen`` high, ``waiting_a`` high and link B's
  head no later than ``earliest_a``, where the mutant makes that head
  eligible. The ``waiting`` task proves the rule on the reorder buffer, which
  drives both inputs in the core.
* Reorder buffer. ``scan_en`` is 0, as the specification (Modes) sets it in
  functional mode. In shift mode the flops are scan cells and the RTL function
  does not apply. Without it the mutant shows at the outputs at once, because
  an open gate loads entry 0 in every cycle.

The reorder buffer's gated registers are modelled as registers on the core
clock with the gate's enable (``formal/mutants/gated_cells.sv`` and
``gated_flops.v``, with a check in the script that no register on another
clock remains). This is exact for the function of the ``sg13g2_slgcp_1``
wrapper, because the enable and the unit's inputs change only at the rising
edge, so the latch, transparent while the clock is low, holds exactly that
cycle's enable when the edge comes. We tried ``clk2fflogic`` on the kit cell's
latch model first. Its k-induction at depth 6 gave no answer in 15 minutes,
and abc pdr did not close within a few minutes (2,227 state bits), so those
runs were stopped. On the merge, abc pdr without the register equalities
reached frame 754 in 15 minutes without closing, held back by the expiry
counters.

Draw 97 is not equivalent at the unit. The trace (40 cycles of BMC, found at
cycle 26): after the reset the link is held, the hold count reaches 8, and
with activity edges and ``link_reset`` low the monitor releases the link side,
so ``link_hold_n`` is high from cycle 22. ``link_reset`` is high in that
cycle, and the monitor goes back to the hold in cycle 23. The original
restarts its hold count at 0 and the mutant at 1, so the mutant's
``fifo_flush`` comes in cycle 26, a cycle before the original's. By the same count its second hold ends a cycle early
(7 cycles against the specification's 8), which is reasoning and was not
traced. The trace's earlier ``link_reset`` pulses fall inside the first hold,
where they only delay the release. At the pins the same case is a link reset
requested, or a clock stop detected, in the few cycles between the link-side
release and its return through the synchroniser. Whether that moves anything
at the pins beyond the order that the interface leaves free was not checked.

What remains: draws 3 and 31 (``register_file.sv``) were not attempted, and
draw 97 is argued at the pins only. The proofs hold at the unit, from a zero
start of the registers without reset, with synchronous inputs and
``scan_en`` at 0. They stay listed as survivors in sign-off, whose own prover
cuts the gates.

Release 1.3 draw
----------------

The ECO's patched RTL adds the wrapper ``decision_clock``, so sign-off's draw
changes. ``signoff run signoff/pontedera_eco.toml`` on the ECO'd layout (the
run of runs/decision_clock_eco.rst) passed the mutant check, with the first
set of runs alone catching 27 of 30 (bar 26) and 16 of 20 (bar 14). The
survivors are those of release 1.2 (3, 31, 97, 106 and 108) and one new one:

============  ==============================  ====================================================
draw          place                           change
============  ==============================  ====================================================
13 (all)      ``decision_clock.sv`` line 23   ``inverted`` stuck at 0 at input A of ``u_stretch``
============  ==============================  ====================================================

The mutant leaves ``dec_clk`` as the delayed copy alone. Without delays the
OR of a signal and a buffered copy of it equals the signal, so the mutant is
equivalent in every zero-delay run, and no test of the bench can catch it.
Its effect is only in time: E would come a delay cell late and the high
phase would lose its stretch. The layout checks see that (``decision_window``
times E through input A, and the pad waveform would fall back to about 36%
at the slow corner), but the mutant runs do not reach them. It stays listed
as a survivor of sign-off's draw.

A timing test of the wrapper alone now catches it (``make check-stretch``,
scripts/checks/stretch_timing.py, run in ``make ci``). It synthesises
``decision_clock``, writes its SDF at the slow and the fast corner with the
output pad's input as load, carries the delays onto the netlist and runs it
for eight cycles in Icarus. On the patched RTL it passes: E follows the
inverted clock by 0.223 ns (slow) and 0.086 ns (fast), before the delayed
copy at 0.570 and 0.252 ns, and the high phase gains 0.677 and 0.293 ns. With
input A held at 0 (``make check-stretch-selftest``, the mutant written as
tests/cases/checks/stretch_a_stuck.sed) E comes 0.772 ns (slow) after the
inverted clock, after the delayed copy, and the high phase gains only
0.115 ns, so both criteria fail at both corners. Sign-off's draw runs only the
bench, so the count above does not change.
