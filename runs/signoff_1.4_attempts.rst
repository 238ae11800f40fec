Sign-off runs of release 1.4, continued from the first release run
==================================================================

The first release run (runs/release_1.4_first_run.rst) stopped in its first
repair round. Every stage before the rounds read the same inputs at the
later commits, so each run below is ``make signoff`` in a worktree at its
commit on that run's build folder: the stamps kept synthesis to the detailed
route, and the run started again at the first repair round. None of them is
a release run, which must start from an empty folder.

Run at ``9bd60a8``
------------------

The first round changed 161 cells in its repair session and 266 in all, and
routed:

::

    route: 829 nets to route, 39483 held, 481610 held shapes copied near them
    route: router violations 653 in all, 0 at the routed nets and new cells
    route: 0 held nets overlap the routed nets
    [INFO GRT-0012] Found 20 antenna violations.
    route: 20 nets to route, 40292 held, 312195 held shapes copied near them
    route: router violations 671 in all, 2 at the routed nets and new cells
    route: 2 violations and 0 overlaps at the routed nets; 2 nets routed again: clknet_0_clock_root_net_link_a_reorder clock_tap_net_link_a_reorder
    route: router violations 1340 in all, 2 at the routed nets and new cells
    nets_rerouted            851 of 40312
    router violations left   2 spacing between non-default-rule nets (left to sign-off's DRC), 0 others

The short of the first release run came back at the diode route, and its
second try turned it into Metal2 spacing beside the subtree root, which
carries the tree's non-default rule. The round's route took 3,066 s: pin
access 2 min 31 s three times, the first route 14 min, the diodes' route
about 14 min and the second try of two nets 24 min, since the router's later
iterations take 4 to 6 min each on the held nets' spacing. The release 1.3
run's whole-die rounds took 36 min each, so on time this round lost.

Sign-off's checks on the round's result, the judgement that opens round 2,
then found 77 nets open:

::

    parasitics: slow_1p08V_125C (77 of 40184 loaded nets have no or partial
    parasitics (unrouted or open?): _00769_, _01651_, hold_pin_net_3321864, ...)
    slack: hold/func/fast_1p32V_m40C (-0.018329 ns (at least 0), ...)

In the round's database the 77 nets had no wire and no guide. Two of them,
``_00769_`` and ``_01651_``, had their wires in the round's input with the
same pins, and the route's own test found every routed net with a wire
after the first route. So the wires went in the antenna round, which then
routed only the 20 diodes' nets. Which of its commands took them, the
antenna repair or the incremental global route that closes around the
diodes' insertion, was not traced. The fix (``fb2491f``) routes every net
left without a wire in the antenna round, and a last pass before the
database is written routes any that are still open; one left after that
ends the round. The run was stopped in round 2.

Run at ``fb2491f``
------------------

The same round at ``fb2491f``, with the second try at six iterations
(``c06dde4``) and the antenna fix, routed the 829 nets as before, and its
antenna round then found the nets without wires and routed them with the
diodes' nets:

::

    antenna round 0: 39 diodes, 97 nets to route
    route: 97 nets to route, 40215 held, 314267 held shapes copied near them
    route: router violations 671 in all, 2 at the routed nets and new cells
    route: _09027_ was not routed            (and 66 more)
    route: the held route did not close (route: 67 nets left unrouted); the whole die is routed again

So 77 nets beside the diodes had lost their guides as well as their wires,
and the detailed router left 67 of them alone. The round fell back to the
whole-die route, as designed, and the run was stopped in it. The fix
(``f4fcbf2``) runs a whole global route after the incremental one closes, so
that every net has guides before the held route.

Run at ``f4fcbf2``
------------------

Started at 00:40 on the same build folder, alone on the machine. By 01:32,
when this record was written, its first round had:

::

    route: 829 nets to route, 39483 held, 481610 held shapes copied near them
    route: router violations 653 in all, 0 at the routed nets and new cells
    [INFO GRT-0012] Found 20 antenna violations.
    antenna round 0: 39 diodes, 97 nets to route
    route: 97 nets to route, 40215 held, 336200 held shapes copied near them
    route: router violations 671 in all, 2 at the routed nets and new cells
    route: 2 violations and 0 overlaps at the routed nets; 2 nets routed again: clknet_0_clock_root_net_link_a_reorder clock_tap_net_link_a_reorder
    route: router violations 1340 in all, 2 at the routed nets and new cells
    [INFO GRT-0012] Found 2 antenna violations.
    antenna round 1: 13 diodes, 29 nets to route

With guides from the whole global route every one of the 97 nets was
routed, and the two violations that the second try left were spacing beside
the non-default-rule root, which the round lists for sign-off's DRC. The
second antenna round was routing when the work stopped. The round's end,
sign-off's judgement of it, the later rounds and the sign-off run were not
seen.
