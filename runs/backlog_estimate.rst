Reorder estimate past a waiting tag
===================================

Each reorder buffer advanced its ``estimate`` by 1000 LSB a cycle once
``hold_count`` reached 0, ``LATENCY_BOUND`` cycles after the last insert that
moved it. The count also ran down while the link's next tags waited at the
buffer input, in the corrector or in the FIFO, because the merge held the link
back behind the other link's horizon. The estimate then passed the raw times of
tags still to be inserted, the horizon and the reference time followed it, and
every array entry became releasable. Once the merge let the link drain, the
array emptied faster than the corrector refilled it, a head later than a tag
still on its way left first, and that tag was dropped as late (``LOST_A``). In
the chip-level case that first showed it (link B 0.8 us behind link A, B quiet
for 1.9 us and its clock then stopped) it failed about once in 20 to 30 runs,
because it needed the array to run low in the drain.

The mend holds the estimate, and reloads ``hold_count``, while a tag waits at
the buffer input (``tag_valid`` high and ``tag_ready`` low). A link's raw times
rise in the order its tags arrive, so the tags queued behind the waiting one in
the corrector and the FIFO are no earlier, and the waiting tag bounds them all.
A first version (``a301e64``) held the estimate whenever the FIFO or the
corrector held a tag, and failed the burst run (below); the release RTL is
``cd6a205``. The Python reference model and the reorder and merge model follow
the release rule.

The test
--------

The bench's ``backlog`` run makes the case certain at the pins. Link B's front
end delay is 1.1 us and link A's 300 ns, and both links pause. A then sends
first, and its array, output queue and input fill and wait about 1.4 us for B's
horizon, which moves again only ``LATENCY_BOUND`` (100) cycles after B's last
tag. B resumes 2 us after A, its horizon jumps 1 us and A drains a tag a cycle.
A's tags repeat every 400 ns: ten photons 20 ns apart on pixels 22,000 LSB above
``MIN_OFFSET_A``, five photons of disabled pixels within 4 ns, a photon W at
``MIN_OFFSET_A`` 20 ns after the tenth, and a marker. W is earlier in corrected
time than the ten photons before it, within the correctable spread at the depth
of 11, and the disabled photons leave the buffer input empty for about five
cycles. Three rounds run at new link phases, each checking all four counters of
both links, and at the end every decision set and the histogram of every site
are checked against the bench's model in corrected order.

=============================================  ===============  ===============  ===============
seed 29 unless stated                          ``beacf03``      ``a301e64``      ``cd6a205``
=============================================  ===============  ===============  ===============
``LOST_A``, rounds 0, 1, 2                     6, 6, 6          0, 0, 0          0, 0, 0
``MERGED_A`` a round (242 sent, 100 rejected)  236              242              242
decision sets (66 expected)                    60               66               66
``FIGURE backlog_lost_a``                      18 to 20         0 (seeds 1 to    0 (seeds 1 to 4
                                               (seeds 1 to 12)  12)              and 29)
verdict                                        BENCH FAIL       BENCH PASS       BENCH PASS
=============================================  ===============  ===============  ===============

Before the mend::

    backlog round 0: MERGED_A 236 of 242, REJECTED_A 100 of 100, LOST_A 6, MERGED_B 163 of 163, LOST_B 0
    ERROR 175960.1 ns: backlog round 0: LOST_A rose by 6, expected 0
    ERROR 302272.0 ns: backlog: 60 decision sets, expected 66
    BENCH FAIL (30 errors, stopped)

After it::

    backlog round 2: MERGED_A 242 of 242, REJECTED_A 100 of 100, LOST_A 0, MERGED_B 163 of 163, LOST_B 0
    FIGURE backlog_lost_a 0
    backlog: SHOTS 66, 66 decision sets seen, DECISIONS_DROPPED 0
    BENCH PASS

The run takes 1.2 s of CPU time, and the second set of runs 15.8 s in all. The
seeds 1 to 12 ran on the same sources with a print-only monitor added, which
showed A's input waiting 139 cycles in every round. Before the mend the
estimate stood past the waiting tag's raw time in 483 cycles of seed 29, and
never after it.

Models
------

The reference model's case ``model_backlog_estimate`` does the same at depth 2
with a latency bound of 10 cycles: four photons 3,000 LSB above the least
offset wait 15 cycles behind link B, a disabled photon empties the slot, and
before the rule change the photon at 19,000 left ahead of W at 18,000 (link A
merged 5, lost 1). With it, link A merges all 6 in order. ``make model`` passes
(reorder and merge model 1,063,423 states in 94 s at ``a7a85d6``). That model reaches the
same states with and without the hold, because with three tags a link no tag
waits behind a full buffer and a held merge register, so it does not show the
fault.

Other runs
----------

On ``cd6a205`` with this testbench (``a7a85d6``) all 22 runs of both sets pass,
and the backlog run at seeds 1 to 4 as well. On ``a301e64`` all 21 other runs
of both sets passed except ``+test=burst +seed=8``, which passes on
``beacf03``. Its late-tags section sends link B's
tags 3 us late, beyond the latency bound, and expects them dropped as late.
With the hold, B's estimate stops while those tags stream in, the frontier waits
for them and holds link A back, and once their raw times pass the held estimate
they are merged::

    ERROR 582102.7 ns: late tags: MERGED_B is 1571, expected 1236..1452
    ERROR 584711.6 ns: late tags: LOST_B is 47, expected 168..368

A front end that breaks its bound with steady traffic must not hold its own
estimate back, since the other link would then wait for its stale tags and
could overflow its FIFO. That is why the release rule holds the estimate only
behind a waiting tag, and the burst run passes on it unchanged. Netlist runs,
coverage and mutants on the release RTL are in the release's sign-off record.
