Repair rounds that route only what they change
==============================================

Until release 1.3 each post-route repair round routed the whole die again:
two rounds of 36 min in the release 1.3 run, for 181 and 26 changed cells.
From release 1.4 a round keeps the wires of every net that it did not change
and routes the others with every other net held (the specification,
Post-route repair rounds). Two runs tried it before the release run.

On the release 1.2 database
---------------------------

The first try took the release 1.2 run's first round as it stood (its routed
input, its clock session's database and sign-off's parasitics) and ran the
new repair, shift-hold and route sessions on it, on 4 threads, from a copy of
the release 1.2 constraints. The repair changed the same 181 cells as the
release 1.2 run did. Against the routed input the sessions found:

::

    after repair: 1263 nets to route again (wiring 434 cell 161 pins 253 new 415), 364 cells changed
    after shift hold: 837 nets to route again (cell 161 pins 257 new 419), 368 cells changed
    route: 1143 of 39977 signal nets to route
    route: 1143 nets to route, 38834 held, 468669 held shapes copied near them
    route: router violations 539 in all, 2 at the routed nets and new cells
    route: 0 held wire segments overlap the routed nets

"wiring" counts held nets whose Metal1 or Metal2 crossed a changed cell. The
537 violations between held nets are the spacing that the router reports
at clock buffers and non-default-rule nets of any routed database read in a
new session. The two at a routed net were Metal2 spacing between
``clknet_3_6_0_u_core.u_link_b_reorder.queue_slot[1].slot_clk`` (routed) and
its gated subtree's root net, which carries the tree's non-default rule. The
router holds that rule's double spacing beyond the kit's own, so such a
violation is now listed and left to sign-off's DRC, and only others end the
round; a second route of both nets with 16 iterations was started and
stopped unfinished, to free the machine for the release run. This try ran
the first version of the held-wire rules (copies within 20 um of a guide,
chosen by pin box), which review line R6-05 replaced before the release run.

On the release 1.4 layout
-------------------------

The first whole run of the release 1.4 sources (8 threads, beside other
runs) reached its first round with these misses on sign-off's extraction of
the routed database: hold at an SRAM input by 0.022 ns at the fast corner,
removal at ``u_core.u_core_reset_sync.stage1`` by up to 0.305 ns in shift,
clock-pin slew of 171.4 ps at the typical corner on 7 pins, and 14 slew and
11 capacitance misses at the slow corner. The round's sessions gave:

::

    eco_1_clock: 8 tree buffers upsized, 8 reset-pin delay cells at 3 synchronisers, 80 shift hold cells
    eco_1: electrical fixes on sign-off parasitics: 87; new, resized or moved cells 161
    after repair: 932 nets to route again (wiring 291 pins 207 cell 87 new 347), 257 cells changed
    after shift hold: 666 nets to route again (pins 215 cell 85 new 356 wiring 10), 266 cells changed
    route: 829 of 40312 signal nets to route
    route: 829 nets to route, 39483 held, 481610 held shapes copied near them
    route: router violations 653 in all, 0 at the routed nets and new cells
    route: 0 held wire segments overlap the routed nets
    [INFO GRT-0012] Found 20 antenna violations.
    route: 20 nets to route, 40292 held, 312195 held shapes copied near them

Pin access took 2 min 37 s and the detailed route of the 829 nets 11 min
49 s, eight iterations in which the held nets' 653 violations stayed and the
routed nets had none from the first. The run was stopped in the antenna
diodes' route, once it had shown the round working, so that the release
run had the machine to itself. The later runs' rounds are in runs/release_1.4_first_run.rst
and runs/signoff_1.4_attempts.rst.

What is left: every route of held nets runs pin access for the whole die
(2 to 4 min), and the router keeps iterating on the held nets' violations
after the routed nets are clean, so fewer iterations with the second try as
the fallback would save about 4 min a route.
