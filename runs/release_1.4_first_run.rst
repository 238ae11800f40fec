First release run of release 1.4
================================

``make signoff`` ran from an empty build folder in a worktree at ``540a0f1``
on 8 threads, beside a development run of the same sources and a CI run
(the machine has 15 cores). It stopped after 5,469 s (1 h 31 min), in the
route session of the first repair round, and release 1.4 was not signed off
by it.

==============================  =======  ============================================
stage                           time     result
==============================  =======  ============================================
floorplan, scan, power grid     41 s     utilisation 52.00% over the core less the
                                         keep-out
placement                       189 s    59 spare groups, chains 1,194 / 1,194 /
                                         1,194 / 1,195, setup -0.003 ns (ideal clocks)
clock trees and repair          362 s    three dec_clk delay cells, setup 0.450 ns,
                                         hold 0.075 ns (placement RC)
global route and repair         357 s    setup -0.022 ns after repair
detailed route                  2,284 s  no violation
repair round 1, to its route    527 s    161 cells repaired, 829 of 40,312 nets to
                                         route
repair round 1, route           stopped  see below
==============================  =======  ============================================

The round's held route of the 829 changed nets ended clean: no violation at
the routed nets and no overlap with a held wire. Antenna repair then put
diodes on 20 nets, and the held route of those 20 nets left a short that
the router reported and could not clear in eight iterations, on Metal2 by a
``link_a_reorder`` clock buffer:

::

    violation type: Short
        srcs: net:clock_tap_net_link_a_reorder net:clknet_0_clock_root_net_link_a_reorder
        bbox = (981.0200, 1524.8750) - (981.2200, 1525.5950) on Layer Metal2
    route: router violations 671 in all, 2 at the routed nets and new cells
    route: Metal2 of clknet_0_clock_root_net_link_a_reorder overlaps clock_tap_net_link_a_reorder at (981.02, 1521.14)
    Error: eco.tcl, 799 route: 1 shapes of the routed nets overlap held wires

The tap net had a diode and lost its wires; the subtree root beside it,
which its buffer drives, was held. The round's own overlap test stopped the
run there, as it should, instead of leaving the short to sign-off.

The fix (``9f7e546``, ``9bd60a8``): an overlap no longer ends the route at
once. The nets named in the router's violations at the routed nets, and the
held nets that a routed segment overlaps, are routed again with the others
held and twice the iterations, after the main route and after each antenna
route alike. If that still leaves an overlap or fails, the round routes the
whole die again from a fresh global route and says why in its report. The
first route now runs six iterations instead of eight, since the routed nets
were clean after the first and the rest went on the held nets' spacing.

Every stage up to the detailed route read the same inputs at ``9bd60a8`` as
at ``540a0f1``, so a sign-off run at ``9bd60a8`` took this run's build
folder and started again at the first repair round (runs/release_1.4.rst).
The release run from an empty folder is still to be made.
