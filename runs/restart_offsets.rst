Restart beside a full link, by offset
=====================================

After a restart the other link still holds up to ``LATENCY_BOUND`` cycles of
tags that are earlier than the restarted link's first tags, and the merge
issues those first (specification, Link stop and restart). A restarted tag
whose offset is L above its link's ``MIN_OFFSET_x`` also waits for the other
link's tags up to its own corrected time. We measured how the first merge of
the restarted link moves with L, and whether a higher least offset of the
restarted link adds to it, on the RTL at ``cd6a205``.

Condition
---------

``LATENCY_BOUND`` is 100 and ``WINDOW_LENGTH`` 50,000. Both front ends send
each tag 300 ns after its timestamp. Link A is the marker link and sends
markers at full rate, one every two link edges, before each stop and from the
first edge after it (the front end has a first beat on the pins at that
edge). Its markers take 16 pixels whose offsets lie evenly between
``MIN_OFFSET_A`` + L_low and ``MIN_OFFSET_A`` + L_high. Link B sends at
50 Mtag/s throughout, every fifth tag a marker and the others photons, all at
``MIN_OFFSET_B`` and all merged. Link A is stopped 8 times a run, for 2 to
3 us (one run 1.1 to 1.6 us), and each stop comes 4 to 5 us after the
previous restart. Link periods are the bench's own, 9.997 to 9.999 ns.

Probe
-----

The probe is a scratch copy of the testbench (``+test=restart_offsets``) with
a monitor inside the design, not committed because the bench must not reach
inside the design. For each restart it takes, from the first link edge:

* the edge at which link A's core side leaves the hold,
* link A's first insert into its reorder buffer,
* the first merge, the core edge at which the merge pops link A's head into
  the issue register without dropping it as late,
* the first rise of ``dec_valid`` after that merge, at the pin,
* link B's tags merged between link A's first insert and its first merge,
  link B's late tags and link A's forced heads in the 3 us after the edge.

Results
-------

Times are from the first edge, in ns, as the range over the 8 restarts of
each run named by its seed (``+test=restart_offsets +restarts=8`` with
``+L_low_ns``, ``+L_high_ns`` and ``+least_above_ns``).

==============  ===============  =======  ============  ===================  =============  ============
L (ns)          Least offset of  Seeds    First merge   First ``dec_valid``  B tags before  Forced heads
                A above B                                                    the merge      of A
==============  ===============  =======  ============  ===================  =============  ============
0 to 10         300 ns           1, 2, 3  850 to 866    891 to 917           52 to 53       0
200 to 220      0                1, 2, 3  950 to 984    991 to 1,034         62 to 65       0 to 2
200 to 220 (a)  0                5        956 to 988    1,009 to 1,028       62 to 65       0
0               0                4        854 to 874    904 to 924           52 to 54       0
50              0                4        874 to 899    924 to 949           54 to 56       0
100             0                4        904 to 924    954 to 974           57 to 59       0
120             0                4        914 to 934    964 to 984           58 to 60       0
140             0                4        924 to 944    974 to 994           59 to 61       0
160             0                4        934 to 954    984 to 1,004         60 to 62       0
180             0                4        944 to 964    994 to 1,014         61 to 63       0
200             0                4        954 to 974    1,004 to 1,024       62 to 64       0
220             0                4        964 to 984    1,014 to 1,034       63 to 65       0 to 11
300             0                4        984 to 1,004  1,024 to 1,044       65 to 67       101 to 102
1,000           0                4        984 to 1,004  1,024 to 1,044       65 to 67       101 to 102
==============  ===============  =======  ============  ===================  =============  ============

(a) stops of 1.1 to 1.6 us.

Two lines of the log, at L = 0 and with the least offset 300 ns higher::

    RS restart 0 first edge 67186.1: released +253.9, first insert +323.9, first merge +853.9, second +873.9 (captured +210.0, L 0.0 ns), first dec_valid after it +903.9 (any set +903.9), B merged between 52, late A 0 B 0, forced A 0
    RS restart 0 first edge 67359.6: released +250.4, first insert +320.4, first merge +850.4, second +870.4 (captured +210.0, L 4.0 ns), first dec_valid after it +900.4 (any set +900.4), B merged between 52, late A 0 B 0, forced A 0

In every run the core side leaves the hold 250 to 260 ns after the first
edge and link A's first insert follows 70 ns later, 320 to 330 ns after the
edge. The first kept tag is captured about 210 ns after the edge, before the
hold ends, and is already in the FIFO when the core side is released. The
specification's restart table puts that insert at 430 ns.

From the insert the first merge waits for link B's tags that are earlier than
link A's first marker, issued at one a cycle: 52 to 54 tags at L = 0, which
is ``LATENCY_BOUND`` × rate (50), and one more tag for every 20 ns of L. The
first merge therefore moves by L / 2, from 854 to 874 ns at L = 0 to 964 to
984 ns at L = 220 ns. Within 0 to 220 ns it never passed 1 us, and the worst
over all runs was 988 ns. The least offset of link A set 300 ns above link
B's gave 850 to 866 ns, the same as equal least offsets, because the idle
bound takes link A's own least offset and link B holds back 300 ns less of
its traffic.

The first decision set starts 40 to 60 ns after the first merge, when the
next merged marker has closed that shot. With stops of 1.1 to 1.6 us the set
of the shot open at the stop can still come out after the first edge, 150 to
200 ns after it in three of eight restarts, and it did not delay the first
set of the restarted link.

Beyond 220 ns the array of 11 entries cannot hold link A's tags at full rate,
so it forces heads out, 101 or 102 of them in the 3 us after each restart,
and about 100 of link B's tags are dropped as late in the same time. At
L = 300 ns and L = 1 us alike the first merge comes at 984 to 1,004 ns, so
the figure no longer rises with L. We did not record whether the first
merged head was itself forced.

Not covered
-----------

Link B at other rates, link A below full rate, unequal front-end delays and
a lagging restarted link were not run. The restarts are on RTL only, with one stop length range per
run.
