Global route on the current RTL
===============================

The clock-tree database of runs/cts.rst went on through ``make route`` at 6
threads. The stage routes globally with the layer adjustments of the routing
settings, repairs timing, and starts detailed routing only when setup at the
slow corner is better than -0.3 ns.

Global route had no overflow on any layer (Metal2 31%, Metal3 26%, Metal4 14%,
Metal5 8% of the resources, 3.29 m of wire). Timing with global-route
parasitics::

    global route   slow setup  -2.931 (TNS  -822.53) hold  -0.431  fast setup   2.337 hold  -0.483
    after repair   slow setup  -1.093 (TNS  -146.69) hold   0.078  fast setup   2.268 hold  -0.142

Setup reads about 2.9 ns worse than after the clock tree (-0.002 ns), where
the IHP notes lead us to expect about 0.6 ns. One repair round recovers 1.8 ns
and hold at the slow corner; the fast corner's hold is still -0.14 ns. The run
was started late in the session and its worst paths were not read before the
session ended, so the cause of the extra loss is open. Detailed routing was
not started.

An earlier route run on an older database (RTL before the waiting rule) read
-16.5 ns at global route. Its worst paths started at ``scan_in``: the func
constraints had given scan_in the tester's 16 ns input delay, and the timer
keeps the scan flops' SCD checks even with scan_en at 0. The budget is now
2 ns, which is why this run starts from -2.9 ns and not -16.5 ns.

.. image:: img/cts.png

The picture is the clock-tree database this run started from.
