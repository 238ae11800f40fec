ECO on sign-off's extraction and the density fill
===================================================

The frozen pass (runs/frozen_pass.rst) missed setup by 0.111 ns, shift hold by
0.359 ns, a few slew and capacitance limits, two clock checks and fifteen
density windows. Its ECO stage had only measured, on the flow's nominal
extraction, which read setup 0.44 ns better than sign-off's. This record
follows the ECO stage as rewritten for those misses, tried on the frozen
layout in the build folders ``build/eco5`` (first round) and ``build/eco5r2``
(second round), and the fill, tried on the frozen layout's GDS. The rounds
were judged by the sign-off command's ``parasitics``, ``slack``, ``clocks``
and ``electrical`` checks alone (``signoff run --only``), not by a whole run.

The stage
---------

Each round starts from the routed database and has the sign-off command
extract it (``signoff run --only parasitics``, in a folder of its own). Its
sessions then read those SPEF files (R2-10 of doc/design_review.rst):

1. clock, in shift: core_clk leaves whose latest register is more than
   0.5 ns ahead of the tree's latest get a buffer in front of their
   registers, as does a register hung on an inner net of the tree; delay
   cells go on the SPI clock mux's test input while the earliest SPI register
   is more than 0.9 ns ahead of the core registers' mean; then delay cells for
   removal on the reset legs and for hold, wherever either has less than
   0.1 ns at the slow or the fast corner.
2. repair, in func: each driver over a slew or capacitance limit is mended
   where it stands (the next buffer size up, or a buffer beside it), SRAM
   outputs over 45 fF and SRAM inputs with more than 0.40 ns of slew get a
   buffer beside the pin; then ``repair_design`` (limits held 40% tighter)
   and ``repair_timing`` on a fresh global route, with a setup margin that
   covers how much better the global route reads each endpoint within 0.1 ns
   of a miss, plus 0.05 ns.
3. shift, on the repaired placement with a fresh global route: the reset-leg
   and hold cells of step 1 again.
4. route: the whole die is routed again, with the antenna rounds.

Steps 3 and the SRAM pins of step 2 came after the second round below; the
first round ran steps 1, 2 (without the SRAM pins, with limits held 30%
tighter and the margin from the worst slacks alone) and 4.

First round, on the frozen layout
---------------------------------

Clock session (sign-off parasitics, slow corner)::

    core_clk sinks: earliest 2.933 latest 3.572 spread 0.639
    core_clk buffers: 26 on early leaves, 1 for registers on inner nets
    SPI registers (124) in shift: 1.979 to 2.495, core mean 3.368
      + delay cell: 2.522 to 3.038
    reset-leg delay cells: 37
    shift hold delay cells: 62
    shift, routed        slow hold  -0.359   fast hold -0.155
    shift, after cells   slow hold   0.175   fast hold  0.100

Repair session::

    func, sign-off RC    slow setup -0.111   hold 0.175 / 0.100
    global route: setup -0.296 ns; repair margins setup 0.000 ns, hold 0.050 ns
    repair_design: 72 buffers (25 slew, 43 capacitance, 9 fanout)
    repair_timing: 69 endpoints, 10 buffers, 10 resized; 5 hold buffers
    after ECO (nominal RC) slow setup 0.307; router violations 0; antennas 0

Sign-off checks on the result: clocks passed (the clock slew and the SPI port
skew in shift), hold passed in both modes, slew passed; setup -0.173 ns on 5
endpoints (link B's read slot to the merge frontier) and 14 capacitance pins
at the slow corner (a buffer at 331 fF against 300 fF, SRAM data outputs at
up to 92.9 fF against 64 fF).

The setup miss came from the margin: the global route read the worst slacks
0.19 ns worse than sign-off, so the margin was 0, while on the frontier paths
it read 0.11 to 0.20 ns better (measured endpoint by endpoint on the result).
Both ends of that path pass five ``sg13g2_buf_4`` of the tree's balancing,
and one ``sg13g2_a21oi_1`` drives 118 fF across the die (1.19 ns).

Second round, on the first round's result
-----------------------------------------

::

    clock: core_clk spread 0.493; no leaf, SPI or reset-leg cell; 17 hold cells
    func, sign-off RC    slow setup -0.173 (TNS -0.45)
    electrical: 11 fixes (5 buffers one size up, 3 SRAM outputs and 3 flops
                behind a new buffer)
    11 endpoints within 0.1 ns of a setup miss; largest global-route excess
       0.587 ns; setup margin 0.500 ns (the cap)
    repair_timing: 318 endpoints, 33 resized, 4 buffers, 3 removed
    after ECO (nominal RC) slow setup 0.490; router violations 0; antennas 0

Sign-off checks on the result: setup met (+0.081 ns), clocks passed; shift
hold missed on one endpoint (``spi_mosi`` to ``request_address[0]``, -0.020,
-0.058 and -0.068 ns at slow, typical and fast), since the func repair
rebuffered the ``spi_mosi`` input with an ``sg13g2_buf_16`` after the shift
cells were set; capacitance on 7 pins (a buffer at 351.7 fF, SRAM outputs
again, at other bits) and one SRAM input slew (0.614 ns against 0.595 ns).
Step 3 and the SRAM-pin rule of step 2 answer these two.

The func budget and the round loop
----------------------------------

The closing pass (runs/closing_pass.rst) ended with func setup -0.658 ns on
three ``spi_mosi`` paths and two capacitance pins. The stage changed in three
ways (R2-13 and R2-14 of doc/design_review.rst), and ran again from the same
routed database in ``build/pontedera`` at 8 threads (flow of commit
``792ea89``):

1. A budget session (``ECO_STEP=budget``) writes every endpoint's func setup
   slack under 5 ns on sign-off's parasitics. The shift sessions charge each
   hold cell's delay to its pin's budget (0.66 ns for a
   ``sg13g2_dlygate4sd3_1``, 0.15 ns for an ``sg13g2_buf_2``, both at the
   slow corner) and take the delay cell only where the budget keeps 0.1 ns
   after it, else the buffer, else none (the pin is then reported as left).
   The session after the repair takes the smaller of what the clock session
   left and the repaired placement's slack less the repair's setup margin.
2. The SPI test leg gets ``sg13g2_buf_2`` steps while the earliest SPI
   register is more than 1.25 ns ahead of the core registers' mean, in place
   of a 0.54 ns delay cell at 0.9 ns.
3. The electrical step mends every driver above 80% of its capacitance or
   slew limit (clock nets aside), not only those over it, since the last
   reroute of the closing pass took a ``sg13g2_buf_1`` from under its limit
   to 366.5 fF.

Round 1 on the routed database::

    budget: 3,782 endpoints under 5 ns; request_address[0]/D 0.321 ns
    core_clk buffers: 26 on early leaves, 1 for registers on inner nets
    SPI registers (124) in shift: 1.979 to 2.495, core mean 3.368
      + buffer: 2.023 to 2.540, 1.345 ahead of the mean
      + buffer: 2.121 to 2.638, 1.247 ahead of the mean
    reset-leg delay cells: 1, shift hold cells: 63, left: 0
    func, sign-off RC    slow setup -0.111 (TNS -0.26)
    electrical: 104 drivers and SRAM pins mended (51 SRAM pins)
    setup margin 0.500 ns (the cap); after repair (GR) slow setup 0.278
    shift after repair (placement RC): 36 reset-leg and 24 hold cells, left: 0
    route 2,517 s; after ECO (nominal RC) slow setup 0.458, hold 0.026;
    router violations 0; antennas 0 after 2 rounds

No hold cell went on the MOSI paths in either shift session: the two test-leg
buffers added 0.14 ns to the SPI registers' clock, against 0.54 ns before.

Sign-off's ``parasitics``, ``slack``, ``clocks`` and ``electrical`` checks on
round 1's result (``signoff run --only``, ``build/judge1-out``): every item
passed; the only failures were the two pending rows, which had nothing left
under them::

    setup/func/slow   0.142 ns  access_address[1] to response_data[21]/D
    setup/func/typ    1.692 ns  spi_mosi to request_address[0]/D
    hold/func/fast    0.033 ns  spi_data_1[18] to spi_data_1[19]/SCD
    hold/shift/fast   0.033 ns  (the same path)
    removal/func/fast 0.208 ns  spi_cs_n to miso_shift[31]/RESET_B
    port_skew/shift/slow/core_clk  1.126 ns (at most 1.2), link B's
                      data_captured[9] at 1.957 ns, mean 3.082
    capacitance, slew, fanout: 0 pins over in both modes at every corner

A second round had started (6 leaf buffers, 14 hold cells, 20 electrical
mends, all near-misses rather than misses) and was stopped during its
reroute. Each round now begins with those four checks on its input, and the
ECO ends when every item passes (``scripts/eco_verdict.py`` reads their
report; a pending row with nothing under it does not count as a failure).
Here ``eco.odb`` is round 1's database, copied by hand, and the check is
``build/judge1-out`` (the same command the loop runs). The committed loop,
run afterwards from the same routed database in ``build/ecoloop``, ran round
1, ended at the check of its result and wrote an ``eco.odb`` equal byte for
byte (runs/signoff_pass.rst).

Fill
----

The density windows were not over the SRAMs, as first read: the failing
window at 400 to 1,200 um by 800 to 1,600 um holds 49,582 um2 of SRAM in
640,000 um2, with Metal2 at 36.6% inside the SRAMs and 13.1% outside them.
The routed logic held 11 to 20% of Metal2 to Metal5, because the fill's fixed
grids seldom fit between routes (R2-11). ``fill.py`` now adds the free room
between routes, in 100 um tiles under 35% cover, cut into pieces inside
4.4 um, 0.5 um from drawn metal and 0.6 um from other fill.

On the frozen layout's GDS (run by hand, ``build/pass4/gds/metal_fill.gds``
through the new fill): the window above went from 14.9% to 33.5% Metal2,
17.4% to 32.6% Metal3, 17.7% to 38.4% Metal4 and 20.0% to 40.4% Metal5, and
the kit's density deck, run alone on that GDS (740 s), reported no window. A
check of the fill on every metal found no piece within 0.42 um of drawn metal
(MFil.c) and none over 5 um (MFil.a2).
