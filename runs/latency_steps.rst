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
