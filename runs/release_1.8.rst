Release 1.8
===========

Release 1.8 changes the testbench and its records only, on release 1.6's
layout. The restart probe run (``+test=restart +seed=2 +probe=1``, in the
second set) now holds every restart of both links to 1 us at the merge, closed
loop and open loop alike. Each restarted link becomes the marker link for its
own restart, its probe shots light a site that no other tag uses, and the
first such decision set at the pins, less 7 core cycles, bounds the link's
first merge. On RTL all 40 restarts are judged at the merge, the worst at
938.5 ns, where the run before judged 20 (runs/restart.rst). The netlist check
and the SDF replays read the same figure. It is commit ``7e2d71d``. ``make
signoff`` at ``7e2d71d`` on release 1.6's layout rebuilt nothing and ended
``make signoff: PASS`` in 5,181 s, with SIGNOFF PASS (29 checks) and every own
check: the netlist check judged all 40 restarts at the merge (938.5 ns), and
the four restart replays with the layout's delays judged their 20 restarts
each at 916.5 to 941.0 ns. ``signoff run signoff/pontedera.toml --release`` at
``7e2d71d`` gave SIGNOFF PASS with 30 checks (3,791 s on 5 threads), the
record check finding all 24 figures within tolerance.
