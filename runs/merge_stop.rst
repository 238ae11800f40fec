Merge stop: a tag below a head that has left its buffer
=======================================================

A front end whose delay steps past ``LATENCY_BOUND`` can put a tag into its
reorder buffer after that link's head has left the array for the output
queue, and below that head. The link's ``earliest`` bound then reports the
tag, which can reach the merge only after the head. When the other link's
head lies between the two and that link's own ``earliest`` bound stays below
the first head (its output queue holds a second tag below it), neither head
is eligible again and the merge stops for good.

The mend (``469b65b``, rtl/tag_merge.sv) takes a settled link's unforced
head as a bound for the other link's head, beside its ``earliest`` bound
(specification, Merge). Every tag that link still sends comes after its head,
so one below the head is late whenever it comes. Forced heads bound nothing,
so the specification's forced-release example stands.

Unit test
---------

``make check-merge-stop`` (scripts/checks/merge_stop.sh) builds
tb/unit/merge_stop_tb.sv with Verilator: two reorder buffers and the merge,
``LATENCY_BOUND`` 78, ``WINDOW_LENGTH`` 167,374, ``MIN_OFFSET_A`` 17,535 and
``MIN_OFFSET_B`` −63,415, at depth 11 (the chip's) and depth 24 side by side,
with link A late and then link B late. The late link's head h (5,000,000, 20 ns
above its least offset) leaves by the quiet advance of its estimate; the tag
t (4,981,465) then arrives with a raw time 1 ns after h's, behind the
estimate; the other link's tags at 4,987,465 and 4,992,465 are released by a
third tag that lifts its horizon to 4,993,465, below h. The test fails when
two unforced heads wait more than 4 cycles, when t is not counted late once
on its link, when a tag of either link is not merged, when an issued time
goes back, or when the buffers do not drain in 2,000 cycles.

On the release 1.8 merge (``git show 39eb93a:rtl/tag_merge.sv``, run by hand
beside the same buffers and bench)::

    merge_stop: late link A, depth 11: merged 1/1, late 0/0, late time -1, longest wait of both heads 1887 cycles
    MERGE STOP ERROR: late link A, depth 11: both unforced heads waited 1887 cycles (limit 4): the merge stopped
    ...
    MERGE STOP FAIL (20 errors)

Each of the four runs stops the same way: after both markers only the late
link's head and the other link's head stand, to the end of the run. With the
mend::

    merge_stop: late link A, depth 11: merged 2/4, late 1/0, late time 4981465, longest wait of both heads 0 cycles
    merge_stop: late link A, depth 24: merged 2/4, late 1/0, late time 4981465, longest wait of both heads 0 cycles
    merge_stop: late link B, depth 11: merged 4/2, late 0/1, late time 4981465, longest wait of both heads 0 cycles
    merge_stop: late link B, depth 24: merged 4/2, late 0/1, late time 4981465, longest wait of both heads 0 cycles
    MERGE STOP PASS

The other link's head issues in the cycle both heads stand, its second tag
next, the late link's head when the other link's horizon reaches it, and t
is then dropped as late and counted on its link. The check's self-test
(``make check-merge-stop-selftest``) takes the bound out of a copy of the
merge (tests/cases/checks/merge_no_head_bound.sed) and must see the stop::

    selftest merge_stop: fails as it should: MERGE STOP ERROR: late link B, depth 11: both unforced heads waited 1887 cycles (limit 4): the merge stopped

Both targets run in CI (``make ci-function``) and in ``make signoff``.

The chip bench cannot hold this test: sign-off's benches take the chip as
their only design, and at the chip's depth of 11 no chip-level run was made
that reaches the case. The unit test runs the RTL units as the chip
instantiates them, without the link receivers, FIFOs and correctors in front.

Models
------

The reference model takes the same bound (model/pontedera_model.py). Its case
tests/cases/model_tag_below_left_head.json, worked by hand, has A's head
21,000 leave at cycle 63 by the quiet advance, A's tag 15,500 enter behind it
at cycle 65, and B's head 17,000 with 19,000 behind it after cycle 68. Before
the mend the model stops there until the markers expire (A: 2 merged, 0 lost,
1 rejected; B: 2 merged, 2 rejected); with it the case issues 0, 0, 17,000,
19,000, 21,000 and 25,000, and 15,500 is lost on A. ``make model`` passes its
18 tests. The reorder and merge model takes the bound as well and reaches the
same 1,063,423 states in 108 s as without it, because its front ends meet
the latency bound.

Chip bench and sign-off's function checks
-----------------------------------------

Every run of both sets of the chip bench ends ``BENCH PASS`` on the mended
RTL (22 runs, a scratch Verilator build of the bench), with the same figures
as release 1.8: throughput 99.959 Mtag/s, decision latency 2.96 cycles,
restart 715.7 ns, the probe run's restarts at the merge 938.5 ns. ``signoff
run signoff/pontedera.toml --only lock,design,bench,coverage,mutants`` at
``469b65b`` passed all five checks (bench 18 of 18 items), with the same six
survivors as release 1.6: ``idle_bound_b[5]``, ``hist_req``, ``inverted``
and ``request_map_a`` in the first draw, mutants 98 and 108 in the control
draw.
