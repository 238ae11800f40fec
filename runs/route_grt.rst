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

Global route after the floorplan change
---------------------------------------

runs/grt_loss.rst traced most of the loss to FIFO A at mid-height: the
placer put reorder buffer A north of it, and every net from the link A band
went round the macro. FIFO A now sits at the north edge with its pins down,
so the band between it and map A holds the whole link A path. The run uses
the merge-fanout RTL, the 52% core, the placement by data flow with timing
drive, and the clock-tree stage before its balancing step (setup +0.123 ns,
hold +0.105 / +0.090 ns after the tree). Global route, at 8 threads::

    [INFO GRT-0018] Total wirelength: 3138192 um
    global route    slow setup  -1.462 (TNS   -27.26) hold  -0.104  fast setup   2.223 hold  -0.104
    after repair    slow setup  -0.252 (TNS    -1.00) hold   0.030  fast setup   2.226 hold  -0.042

==========================  ==================  ==================
figure                      FIFO A mid-height   FIFO A north edge
==========================  ==================  ==================
setup before repair (ns)    -2.931 (TNS -822)   -1.462 (TNS -27)
setup after repair (ns)     -1.093 (TNS -147)   -0.252 (TNS -1.0)
hold after repair, fast     -0.142              -0.042
wire length (m)             3.29                3.14
overflow                    0                   0
==========================  ==================  ==================

Usage was 31% on Metal2, 26% on Metal3, 13% on Metal4 and 7% on Metal5.
Setup after repair is inside the 0.3 ns gate for detailed routing. The
stage's step times show global route at 355 s, repair at 446 s and the
two-corner report at 798 s; the run was stopped during antenna repair,
because the clock-tree stage had changed, and it wrote no database.
