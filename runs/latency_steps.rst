===================================
Latency steps of the RTL, by probe
===================================

Commit ``9c2dd4d``, RTL as locked for release 1.4. The testbench's workload
run (``+test=workload +seed=1``) was built by ``signoff run --only bench`` from
a scratch copy of the project whose testbench had one extra monitor. It printed
the time of each core edge at which link A's FIFO was read, a tag was inserted
into the reorder buffer of link A, the merge popped link A's head, the merge's
issue register was valid and the sorter raised ``close_valid``, and of each link
edge that wrote link A's FIFO and each rise of ``dec_valid``, while the
decision latency was measured. That phase holds link B and sends each closing
tag of link A at ``MIN_OFFSET_A``. The copy was not committed, because the
bench must not reach inside the design.

The steps of the eight trials, in core cycles, from the link edge that
captures the closing tag's second beat:

=====  =========  ===========  ============  ============  ===========  =================  =====
Trial  Capture    FIFO write   FIFO read     Insert to     Pop to       Issue register to  Total
       to write   to read      to insert     pop           issue        ``dec_valid``
=====  =========  ===========  ============  ============  ===========  =================  =====
0      2.00       5.96         4.00          3.00          1.00         3.00               18.96
1      2.00       5.02         4.00          3.00          1.00         3.00               18.02
2      2.00       5.08         4.00          3.00          1.00         3.00               18.08
3      2.00       5.12         4.00          3.00          1.00         3.00               18.12
4      2.00       5.17         4.00          3.00          1.00         3.00               18.17
5      2.00       5.23         4.00          3.00          1.00         3.00               18.23
6      2.00       5.28         4.00          3.00          1.00         3.00               18.28
7      2.00       5.34         4.00          3.00          1.00         3.00               18.34
=====  =========  ===========  ============  ============  ===========  =================  =====

The same run's figure ``decision_latency_cycles`` was 2.96, which is the worst
total less the 16 cycles that the bench subtracts. The link clock's phase
drifts by about 0.06 cycle a trial, so the trials cover the FIFO read's
spread of one cycle. The specification's Latency table splits the first step
of 8 cycles into capture to write (2) and write to read (5 to 6), and its
totals, 16 to 17 cycles of entry latency and 18 to 19 to ``dec_valid``, agree
with this run. We did not reproduce a total of 16.8 to 18.0 cycles.

Both closes at commit cd6a205
=============================

The Latency table of the specification sends every close through the reorder
buffer's release, the merge and the issue register. On the RTL at ``cd6a205``
only a close by a marker goes that way. A close by the frontier, on a photon
that its window rejects, is taken from the buffer's ``earliest`` bound while
the photon waits at the buffer input, so it comes two edges sooner than a
close by a marker. We probed both closes under the table's own condition.

Condition and probe
-------------------

``LATENCY_BOUND`` is 100 and ``WINDOW_LENGTH`` 10,000. Both front ends send
each tag 200 ns after its timestamp. Link A is the marker link, and every
pixel that it uses sits at ``MIN_OFFSET_A`` (−1,823 in one run pair, −2,852
in the other). In each trial link A sends a marker at raw M, a photon at
M + 3,000 and then the closing tag:

* frontier close: a photon at M + W + 1,000 to 4,000, which its window
  rejects at the buffer output,
* marker close: a marker at M + W/2, which closes the shot when it is issued.

Link B's least offset is 10,000 above link A's. It sends one photon every
40 ns and no marker, so its window rejects every photon and its bound stays
ahead of link A's tags. The link clocks run at 10.0001 ns in one run and at
10.0007 ns in the other, and before each trial link A's clock slips by 0 to
10 ns, so the capture edge falls at every phase of the core clock.

The probe is a scratch copy of the testbench with one more test and a monitor
that reads signals inside the design. It samples them on each falling edge
and stamps the rising edge that follows, which is the edge that registers
what was sampled. It was not committed, because the bench must not reach
inside the design. The events of the closing tag are:

===================  ======================================================================
Event                Edge
===================  ======================================================================
capture              link edge at which its second beat is on the pins (the bench's
                     own time)
FIFO write           link edge with ``wr_en`` for its word
FIFO read            core edge at which the corrector's input register takes it from the
                     FIFO's output slot
insert               core edge at which the reorder buffer takes it. It waits at the
                     buffer input only in that cycle, because the buffer has room.
release              core edge that loads it into the buffer's output slot
pop                  core edge at which the merge pops it into the issue register
earliest             core edge at which link A's ``earliest`` bound passes the window's end
frontier             core edge at which the merge's ``frontier`` passes the window's end
close                core edge that loads the sorter's ``close_valid``
decision             core edge that loads the accumulator's ``decision_valid``
``dec_valid``        its rise at the pin
===================  ======================================================================

Results
-------

Each close ran 40 trials at each link period, 160 trials in all
(``+test=lat_probe +close=0`` and ``+close=1``, seeds 1 and 2). Steps are in
core cycles. Every step but the FIFO write to read is a whole number of
cycles in every trial.

Frontier close:

=================================  ==============  ==============
Step                               10.0001 ns      10.0007 ns
=================================  ==============  ==============
capture to FIFO write              2.00            2.00
FIFO write to FIFO read            5.01 to 5.99    5.04 to 5.98
FIFO read to insert                4.00            4.00
insert to ``earliest``             0.00            0.00
``earliest`` to ``frontier``       1.00            1.00
``frontier`` to close              1.00            1.00
close to decision                  1.00            1.00
decision to ``dec_valid``          1.00            1.00
total                              15.01 to 15.99  15.04 to 15.98
=================================  ==============  ==============

Marker close:

=================================  ==============  ==============
Step                               10.0001 ns      10.0007 ns
=================================  ==============  ==============
capture to FIFO write              2.00            2.00
FIFO write to FIFO read            5.04 to 5.99    5.02 to 5.98
FIFO read to insert                4.00            4.00
insert to release                  2.00            2.00
release to pop                     1.00            1.00
pop to close                       1.00            1.00
close to decision                  1.00            1.00
decision to ``dec_valid``          1.00            1.00
total                              17.04 to 17.99  17.02 to 17.98
=================================  ==============  ==============

Two lines of the log, the steps in the order of the tables::

    LAT frontier trial  0 phase 0.83 ns: 2.00 5.92 4.00 0.00 1.00 1.00 1.00 1.00 total 15.92
    LAT   marker trial  1 phase 6.28 ns: 2.00 5.37 4.00 2.00 1.00 1.00 1.00 1.00 total 17.37

The FIFO write to read splits into 3 to 4 cycles from the write to the
macro read (the write pointer's two synchroniser stages, its binary register
and the read issue) and 2 cycles through the FIFO's output slot into the
corrector. From the FIFO read the map is read one edge later, the map word
is registered one edge after that, and the corrected tag enters the
corrector's queue at the third edge and the buffer at the fourth.

From the capturing edge to the edge that registers the close, the frontier
close takes 13 to 14 cycles and the marker close 15 to 16, against the
table's entry latency of 16 to 17. Both closes then take 2 cycles to
``dec_valid``, as the table says.

Why both are shorter than the table
-----------------------------------

The table gives 7 cycles from the insert to ``dec_valid`` (insert to issue 4,
issue to close 1, close to ``dec_valid`` 2). The marker close takes 6 and the
frontier close 4. The steps up to the insert agree with the table.

Marker close. The insert edge also loads the horizon from the marker's own
raw time, because the estimate jumps to it. The registered release flag,
which is compared a cycle early against that horizon, is set at the next
edge, and the head goes into the output slot at the edge after that. One edge
later the merge pops it from the read slot, and that pop edge itself loads
the issue register, three edges after the insert where the table gives four.
The sorter decodes the close from the issue register in the cycle that
follows, so ``close_valid`` is loaded one edge after the pop.

Frontier close. The rejected photon is never released to the merge, popped
or issued. While it waits at the buffer input its raw time plus
``MIN_OFFSET_A``, which is its corrected time here, is the waiting floor, and
the floor goes into ``earliest`` whenever it is above the horizon. The bound
register takes it at the insert edge, the merge's ``frontier`` register one
edge later, and ``close_valid`` one edge after that. The close thus follows
the insert by 2 edges, where the marker close takes 4.

The workload run's latency phase still prints ``decision_latency_cycles``
2.96 on this RTL (18.01 to 18.96 cycles pin to pin over its eight trials).
Its closing tag is a rejected photon too, but its opening marker takes the
marker pixel's own offset from the random map, and no tag of link A comes
between the marker and the closing photon. The probe repeated that phase
(front-end delays of 500 ns on link A and 20 ns on link B, a window of
50,000, the photon 100 LSB past the window's end, nothing in between, 24
trials). With the marker at ``MIN_OFFSET_A`` it gave 15.10 to 15.99 cycles.
With the marker 2,000 above it gave 18.04 to 18.90, with 3 cycles from the
insert to ``earliest``::

    LAT frontier trial  0 phase 8.98 ns: 2.00 5.10 4.00 3.00 1.00 1.00 1.00 1.00 total 18.10

The marker then waits in the buffer, because the horizon stays at its raw
time plus ``MIN_OFFSET_A`` for ``LATENCY_BOUND`` cycles, and the bound stays
at the marker's time. The closing photon's insert moves the horizon, the
marker leaves two edges later, and only then does the bound pass the
window's end. That phase therefore does not measure the table's condition,
and its figure is up to 3 cycles above the frontier close that the condition
gives. In the table's own condition the photon at M + 3,000 lifts the
horizon past a marker up to 30 ns above the least offset, and with the
marker 2,000 above the frontier close stayed at 15.04 to 15.93 cycles.
