====================
Design review
====================

Before design work the plan was reviewed against the requirements by engineers
who had no part in writing it. They worked concrete cases through it (area and
pad counts against the floorplan, budgets across clock boundaries and corners,
and the design's own hazards) and kept only faults they could show with a
failing case. Every fault below was fixed in the plan, and the specification
states the result. No requirement was eased. A second review of the revised
plan found five more cases, listed after the first table. Faults found later,
by unit runs, the models and the bench, are in the last table. Any later change
to the architecture goes through the same review.

Severity is high for wrong data, lost tags or a deadlock in normal operation,
medium for a missed budget or wrong data in a special case, and low for a
broken rule with no functional effect. Bench runs are named by their ``test=``
plusarg. The models are those run by ``make model``: the link stop and restart
model, the reorder buffer and merge model, and the reference model's cases.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Link A is full and link B sends a tag every 200 ns. B's tag at 500 ns
       lifts W past the window end at 450 ns and the shot closes, while A's
       seven in-window tags (320 to 440 ns) are still waiting, so they miss
       the count.
     - high
     - A shot closes on an issued tag at or after its end, or on a frontier
       that includes every waiting head, or when no link is active.
     - bench run test=sparse (full and sparse links, site counts checked against
       the reference model); model case dr01_sparse_link_close
   * - DR-02
     - A photon with offset +150 ns and raw time 870 ns belongs after the
       marker at 1,000 ns, but in raw order it reaches the corrector first, is
       measured from the previous marker and is rejected.
     - high
     - The window is judged at the reorder buffer output, in corrected order,
       against the last marker of the same link.
     - bench run test=burst (photon moved past a marker by +150 ns); model
       case dr02_offset_past_marker
   * - DR-03
     - A horizon taken at the FIFO write releases a tag before an earlier one
       still in the corrector, which is then late. On a 0.1 Mtag/s link beside
       a full one, a lone tag waits 10 us for the next tag and pins W, so the
       full link overflows (or, with an idle timeout, the tag is dropped).
     - high
     - The horizon follows the newest raw time inserted into the reorder
       buffer and advances by 1000 LSB per cycle after ``LATENCY_BOUND``
       cycles. There is no idle timeout.
     - bench run test=sparse (mixed offsets with no late tags, and a quiet
       link beside a full one with every tag merged); model cases
       dr03_horizon and dr03_quiet_link
   * - DR-04
     - A full histogram dump stalls the merge on every read, and at full load
       both FIFOs overflow after about 1,056 reads. A link draining a backlog
       reads its map every cycle for up to 5 us, so an SPI map read misses its
       8 dummy cycles.
     - medium
     - Histogram and map accesses take free cycles and stall for one cycle
       only after 16 cycles of waiting. The throughput during a dump is
       stated in the specification.
     - bench run test=hist_map (histogram reads and map writes at full load,
       counters and read values checked, dump throughput printed)
   * - DR-05
     - The decision window was stated as −3.95 to +0.7 ns, which read as
       D − E puts every word outside the controller's window.
     - medium
     - The window is stated as −9.0 ns ≤ D − E ≤ −4.0 ns, centred near
       −6.5 ns by about 1.8 ns of delay after the inversion.
     - sign-off timing of the ``dec_*`` ports at both corners, D − E in the
       run record
   * - DR-06
     - SCLK runs only during an access, so a two-edge reset release on SCLK
       holds the bit counter through rising edges 1 and 2. Command bits 7 and
       6 are lost and every frame decodes two bits late.
     - high
     - CS_N high clears the SPI counter and shift register directly. The
       release is asynchronous and timed as recovery against the first SCLK
       rise, with about 2.4 ns of slack.
     - bench runs test=resets and test=reset_spi (first access after a chip
       reset, CS_N falling during and after it, cuts at every edge); recovery
       on the SPI flops in sign-off
   * - DR-07
     - After a restart the data path is held for about 250 ns while the front
       end sends about 12 tags that are never received or counted. A clock
       stopping between capture and FIFO write loses a tag uncounted. An SPI
       link reset folds Gray counts that are 2 to 3 cycles old.
     - high
     - A tag is received at its second beat. The receiver's frame detector,
       counts and staged register run on the chip reset only, and every
       received tag that is not merged or rejected is counted as lost.
     - bench run test=restart (lost checked against sent, merged and rejected
       after each restart); the link stop and restart model
   * - DR-08
     - Twenty photons within 5 ns on link B, with offsets over 300 ns, fill
       its buffer. The forced head is later than W, the merge never takes it,
       the corrector stalls, B's horizon freezes and link A overflows.
     - high
     - A forced head is eligible regardless of W, and the heads it overtakes
       are dropped as late and counted.
     - the reorder buffer and merge model with a full buffer; bench run
       test=burst with a burst of that shape; model case
       dr08_forced_release
   * - DR-09
     - After 100 us of silence on both links the first new tag lies 67.8 us
       before the last issued time modulo 2^24, and it and every tag for the
       next 67.8 us are dropped as late.
     - high
     - The last issued time expires 4096 cycles after the last issue (this
       replaces the plan's first fix, see R2-1).
     - bench run test=burst (both links silent for 100 us); model case
       dr09_long_gap
   * - DR-10
     - Each corrector swapped pages at its own next marker. With link B 0.8 us
       behind A and markers every 1 us, about 80% of swaps put one shot on two
       pages.
     - medium
     - A swap time is latched from the marker link's next marker and both
       links switch by raw time.
     - bench run test=swap with the links skewed, every decision set on one
       page; model case dr10_page_swap
   * - DR-11
     - The sign-off utilization counts the whole core and reads 46.8% for the
       planned core. A core sized to 52% of the whole core gives a 2.40 mm
       die, whose 22 slots leave no room for fillers beside the 22 pads of the
       west and south groups.
     - medium
     - Utilization is taken over the core less the keep-out and measured by
       the project's script. The die is at least 2.45 mm.
     - floorplan check script (both utilization figures, pad slots per side)
   * - DR-12
     - With the histogram banks flush against the east edge, 9 or 10 of the
       15 east slots below the keep-out face an SRAM and the decision
       registers cannot sit at their pads.
     - medium
     - The histogram stack leaves a 150 um east column, and the decision
       IOVDD and IOVSS pair sits in front of the keep-out.
     - floorplan check script (pin sides, macro distance to pad edges) and the
       placement picture
   * - DR-13
     - The SRAM inputs need 0.85 to 1.0 ns of hold at the slow corner against
       0.3 to 0.4 ns of clock-to-output, so about 310 inputs fail by about
       0.7 ns (0.28 ns at the fast corner).
     - medium
     - One delay cell per timed input is budgeted, and every SRAM pin edge has
       a 60 um channel.
     - sign-off hold at both corners, hold cell count in the run record
   * - DR-14
     - Nine decision registers at nine pads plus the ``dec_clk`` tap are ten
       loads on one leaf, over the fanout limit of 8, spread over 720 um.
     - low
     - ``dec_clk`` is tapped at the parent of the decision leaves, the outputs
       use 16 mA pads, and the window is derived from the pad Liberty.
     - sign-off electrical checks and timing of the ``dec_*`` ports

Second review
=============

Each case was worked through the revised plan. All five held. The table gives
what the design now does.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - ID
     - Failing case in the revised plan
     - Severity
     - What was built
     - Covered by
   * - R2-1
     - The horizon took the larger of two times and the frontier the larger
       of the last issued time and W, both by modulo comparison. After a
       100 us gap the current time compares as earlier than the stale one,
       so the frontier stays on the old last issued time and new tags are
       late for 67.8 us.
     - high
     - ``last_issued`` and ``closed_end`` expire 4096 elapsed cycles after
       they were set, and so does each link's last marker. The horizon's
       estimate holds for ``LATENCY_BOUND`` cycles and then advances by
       1000 LSB a cycle, chosen by elapsed cycles and never by comparing a
       stale time.
     - bench run test=burst (100 us gap on both links); model cases
       dr09_long_gap and r2_1_quiet_link_resume; the reorder buffer and
       merge model (expiry and live times near the current time)
   * - R2-2
     - Heads earlier than the frontier were late. With a last issued time of
       900 and horizons of 3,000 and 3,500, the frontier is 3,000, and heads
       at 1,000 and 1,200, both eligible and in order, are dropped.
     - high
     - Lateness is judged against ``last_issued`` and ``closed_end`` only. The
       frontier is used only to close shots.
     - model case r2_2_head_below_watermark; bench runs test=workload and
       test=sparse (no late tags at full load)
   * - R2-3
     - The chip reset never clears SRAM and there was no other way to zero
       the histograms, so their counts were undefined from power-up and
       could not be reset between runs of an experiment.
     - medium
     - ``HIST_CLEAR`` starts a sweep that writes zero to all 1024 words of
       both banks in 1024 cycles, with ``CLEAR_BUSY`` set meanwhile. No
       update is made during the sweep and reads return 0.
     - bench run test=hist_map (read during the sweep returns 0,
       ``CLEAR_BUSY`` read back); every run that checks histograms clears
       them first
   * - R2-4
     - The swap was latched at the marker's own raw time. A photon with
       offset +150 ns and raw time 870 ns belongs to the shot of the marker
       at 1,000 ns, but it used the old page while the rest of the shot used
       the new one. A link ahead of the marker link could also have passed
       the swap time before it was latched.
     - medium
     - The swap time is the marker's raw time plus ``SWAP_DELAY``, placed by
       the host in a gap between windows. A link without tags switches 4096
       cycles after the latch.
     - bench run test=swap; model case dr10_page_swap
   * - R2-5
     - The frame detector ran on the chip reset only. A clock stopping right
       after a first beat left it pending, and after the restart the first
       idle beat completed it, so a tag with a wrong pixel and time was
       received and merged.
     - medium
     - The monitor's stop pulse marks the receiver's capture registers as
       stale, so a first beat captured before the stop is dropped as a half
       tag, and it presets the activity divider's low bit (see F-4). The
       pending flag itself is left alone. The SPI link reset gives no pulse.
     - bench run test=restart (the first stops fall between the two beats of
       a tag); the link stop and restart model

Faults found later
==================

These were found after the plan was fixed, by unit runs, the models and the
bench. Each fix is in the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - A head was eligible once it was no later than the other link's
       horizon. A tag already at or below its own link's horizon but still
       on its way to the merge input register was overtaken and dropped as
       late. A unit run counted 523 and 457 late tags per link.
     - high
     - A head must be no later than the other link's ``earliest`` bound, the
       smallest of its horizon and every tag it holds behind the merge input
       register. The frontier takes the same bound.
     - bench runs test=workload and test=sparse (counters checked against
       the reference model, no late tags); model case
       watermark_buffer_head; the reorder buffer and merge model
   * - F-2
     - After a release, the first link to insert issued past the other. The
       other link's first marker then came out late and its whole shot was
       lost with it.
     - high
     - A released link waits until its first insert, for at most
       ``LATENCY_BOUND`` cycles. Meanwhile the other link issues only forced
       heads and the frontier is invalid.
     - bench runs test=restart (the other link's tags checked against the
       reference model after every restart), test=reset_link and
       test=resets. The Murphi models leave link resets out, so no model
       covers it.
   * - F-3
     - A marker issued inside the open window closed the shot with
       ``closed_end`` at the old window's end, so the new shot's first
       photons, earlier than that end, were late.
     - medium
     - ``closed_end`` takes the earlier of the old window's end and the new
       marker.
     - the reorder buffer and merge model (an open shot never behind
       ``closed_end``); model case marker_inside_window. No bench run places
       a marker inside an open window yet.
   * - F-4
     - A restart of a single link edge followed by another stop was not seen
       by the monitor, because that edge did not toggle the activity output.
       No stop pulse followed, and a half tag stayed armed across the second
       stop.
     - medium
     - The stop pulse clears a flag that the capture registers were loaded
       since the stop, instead of the pending flag, and presets the activity
       divider's low bit so that the first edge after any stop toggles the
       activity output.
     - the link stop and restart model. No bench run restarts a clock for a
       single edge yet.
   * - F-5
     - The core was allowed 8 SCLK periods to answer a read, but the target
       samples the acknowledge from rise 31, so only 7 periods (28 core
       cycles at 25 MHz) are available.
     - medium
     - The answer must be in the held register before SCLK rise 31. The
       worst case, a histogram read that waits 16 cycles and stalls one, is
       24 core cycles.
     - bench run test=hist_map (histogram and map reads at full load, every
       value checked). The 24-cycle worst case is worked out, not forced by
       a directed test.
   * - F-6
     - With ``core_rst_n`` low from time zero, each reset synchroniser's
       output starts low and never falls, so an event-driven simulator never
       applies the asynchronous resets and the registers stay unknown. The
       silicon is not affected.
     - low
     - The bench holds ``core_rst_n`` high for four core clock periods before
       the power-up reset.
     - every bench run (first access after the power-up reset); the
       four-state simulation after reset

Review of the implementation
============================

A review of the placed and clock-tree runs, the flow scripts and the
constraints gave nine findings (R2-01 to R2-09); the routed layout's sign-off
run gave three more (R2-10 to R2-12), and the closing pass two (R2-13 and
R2-14). They are rated as above, with the run or
check that shows each one's state.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R2-01
     - The merge's pop decision fanned out to about 150 loads per link, and
       5.5 ns of the worst placed path was buffer chains under it, inside the
       one-cycle compare-and-pop loop.
     - medium
     - Each output queue is two slots with a read-slot register, so a pop
       moves only the read slot and two valid bits, and the merge selects
       the issued copy by its registered link. The largest pop net fell from
       71 to 13 loads and the loop from 23 to 19 cells.
     - runs/merge_loop.rst; all bench runs traced identically at every merge
       port; bench run test=ties (equal timestamps on both links at full
       rate); the reorder buffer and merge model
   * - R2-02
     - Global placement ran without regions and, through ``-skip_io``,
       without its initial placement, timing drive and routability drive,
       so the standard cells clumped in the north-west.
     - medium
     - The floorplan keeps a placement plan per unit that the place stage
       holds to 30% overflow before a timing-driven placement. FIFO A moved
       to the north edge so that the link A band holds the whole link A
       path.
     - runs/place_regions.rst (picture and unit table), runs/route_grt.rst
       (global route -0.252 ns after repair, from -1.093 ns)
   * - R2-03
     - Utilisation was 50.9%, because the core took all the room the pad
       ring left.
     - low
     - The core is sized to 52% over the core less the keep-out and centred
       in the 2,450 um die, and the floorplan check fails more than half a
       point off 52%.
     - ``make check-floorplan`` (52.0%) and its bad input
       tests/cases/floorplan_cells_removed.tcl
   * - R2-04
     - core_clk skew was 0.574 ns with placement parasitics against 0.6 ns,
       and rose to 0.704 ns with FIFO A at the north edge.
     - medium
     - Release 1.0: the tree step delayed clock nets whose sinks arrived
       0.3 ns ahead of the tree's late end, with 3,878 buffers. Release 1.1
       builds the designed tree: a trunk of ``sg13g2_buf_16`` on a wide rule
       from the north pad to a hub and one tap per sink group, a local tree
       under each tap with its cells sized to their loads, and balance set
       once per subtree (R3-01).
     - runs/tree_repair.rst. On the routed frozen pass the skew was
       0.608 ns (slow); the ECO's clock session (R2-12) buffers early
       leaves, and the closing pass reads 0.469 ns (slow) and 0.198 ns
       (fast) with 3.390 ns of insertion (runs/closing_pass.rst); the
       sign-off pass, after one ECO round, 0.534 ns (slow) and 0.215 ns
       (fast) with 3.373 ns (runs/signoff_pass.rst). Release 1.1: runs/tree_1.1.rst
       (tree stage) and runs/pass_1.1.rst (routed); on the third pass
       0.435 ns (slow) and 0.184 ns (fast) with 3.205 ns of insertion and 70
       balancing cells, inside the specification's limits but not the
       release's 0.4 and 3.0 ns; on the release layout (fourth pass, with
       R3-18 to R3-20) 0.381 ns (slow) and 0.170 ns (fast) with 2.710 ns
       and 74 balancing cells (runs/release_1.1.rst)
   * - R2-05
     - Hold was -0.36 ns (slow) and -0.43 ns (fast) after 496 hold cells.
     - medium
     - By class: only scan_in to the first SCD failed in func, and every
       other class belonged to shift, which the flow never loaded. A shift
       session now puts delay cells at the capture pins.
     - runs/tree_repair.rst (hold +0.102 / +0.092 ns func and +0.103 /
       +0.100 ns shift after the tree). Routed: func hold met at every
       corner, one shift check from ``scan_in[3]`` at -0.359 ns
       (runs/frozen_pass.rst); the ECO's shift sessions met it, and the
       closing pass meets hold in both modes at every corner
       (runs/closing_pass.rst), as does the sign-off pass, worst 0.033 ns
       at the fast corner (runs/signoff_pass.rst)
   * - R2-06
     - Shift-mode removal was -0.692 ns (slow) and -0.473 ns (fast) on the
       reset synchronisers and SPI flops, whose reset comes from
       ``core_rst_n`` ahead of their 3 ns clock.
     - medium
     - The shift session puts delay cells in front of the first gate on the
       ``core_rst_n`` leg of each missing reset pin until removal has
       0.1 ns.
     - runs/tree_repair.rst; the recovery and removal check on the routed
       layout of the frozen RTL, every timed check met, worst removal
       0.124 ns in shift at the fast corner (runs/recovery_removal.rst)
   * - R2-07
     - ``scan_out`` was unknown after reset where a chain ended on a register
       loaded from an unwritten SRAM.
     - low
     - Each chain ends in an AND with ``test_mode``, so every scan_out pin is
       0 in func.
     - the four-state simulation on the routed netlist of the frozen RTL
       (every output known after reset); the floorplan check requires the
       gate on each chain
   * - R2-08
     - Global and detailed routing ran in one session, so a detailed-route
       restart redid global route and repair.
     - low
     - Global route, repair and antenna repair write ``grt.odb``, and the
       route stage starts from it.
     - flow/back.mk stages ``grt`` and ``route``
   * - R2-09
     - The decision outputs were false-pathed during the repair after the
       tree, since a two-corner session mixes the ``dec_clk`` latency.
     - medium
     - No repair step was added. D - E is judged one corner at a time on the
       routed layout.
     - the project's decision-window check on the routed layout of the
       frozen RTL: -8.023 to -5.651 ns (slow) and -6.331 to -5.101 ns (fast)
       inside -8.95 to -4.3 ns (runs/frozen_pass.rst)
   * - R2-10
     - The ECO stage judged the routed layout on the flow's nominal
       extraction, which read the frozen pass 0.44 ns better in setup than
       sign-off's, so it kept a layout that missed setup by 0.111 ns, and
       its repair margin came from the worst slack alone.
     - medium
     - The ECO has the sign-off command extract its input and works on
       those parasitics, in rounds. Its setup margin covers, for each
       endpoint within 0.1 ns of a miss, how much better the global-route
       estimate reads it.
     - runs/eco.rst; the closing pass: setup -0.658 ns on three
       ``spi_mosi`` paths, where shift-hold cells overrun the func budget
       (R2-13, runs/closing_pass.rst); the sign-off pass: setup 0.142 ns
       and SIGNOFF PASS (runs/signoff_pass.rst)
   * - R2-11
     - Density windows of 800 um failed on Metal2 to Metal5 (down to
       14.9%). The windows hold few SRAM cells: the routed logic held only
       11 to 20% metal, because the gaps between routes seldom take a fixed
       grid's square.
     - medium
     - The fill adds the room between routes in tiles under 35% cover,
       cut into pieces inside 4.4 um.
     - runs/eco.rst; the closing pass's DRC, density included, is clean
       (runs/closing_pass.rst)
   * - R2-12
     - Three clock misses on the routed layout: a register hung on an inner
       tree net (268 ps of clock slew at typical), six accumulator leaves
       0.06 ns ahead of the rest (core_clk skew 0.608 ns), and the SPI
       registers 1.225 ns ahead of the port registers' mean in shift.
     - medium
     - The ECO's clock session buffers early leaves and registers on inner
       nets, and puts a delay cell on the SPI clock mux's test input; the
       removal and hold checks that this moves get delay cells in the same
       session.
     - runs/eco.rst; the closing pass meets the clocks check and the own
       clock-tree check (runs/closing_pass.rst)
   * - R2-13
     - The ECO's clock session put a 0.54 ns delay cell on the SPI clock
       mux's test input for port skew in shift. That raised the shift hold
       need of ``spi_mosi``, whose register takes core_clk through that
       input in shift, and the shift-hold delay cells then overran MOSI's
       4.5 ns func budget: func setup -0.658 ns on three paths in the
       closing pass. The shift sessions never saw the func slack of the
       pins they delayed.
     - medium
     - A budget session writes each endpoint's func setup slack on
       sign-off's parasitics, and the shift sessions charge each hold cell's
       delay to it: a delay cell only with 0.1 ns to spare after it, else a
       buffer, else none. The test leg takes ``sg13g2_buf_2`` steps to
       1.25 ns from the core registers' mean (two buffers, 0.14 ns).
     - runs/eco.rst (no hold cell on the MOSI paths; func setup 0.142 ns
       worst, MOSI 1.692 ns at typical; SPI port skew met)
   * - R2-14
     - The ECO mended only drivers over a limit on the extraction of its
       input; the whole-die reroute that ends each round then took a
       ``sg13g2_buf_1`` net to 366.5 fF and a register's to 303 fF against
       300 fF.
     - low
     - Drivers above 80% of their capacitance or slew limit (clock nets
       aside) are mended too, and each round begins with sign-off's
       parasitics, slack, clocks and electrical checks on its input, so the
       ECO ends only on a layout that passes them.
     - runs/eco.rst (0 pins over in both modes at every corner after round
       1); the own-check self-test of the verdict script

Release 1.1
===========

Release 1.1 changes the clock tree, adds the specification's clock gates
after RTL freeze and moves hold cells to the pins that need them. Its
reason is release 1.0's power table (runs/baseline_1.0.rst): clock power was
39.2 of 91.7 mW. The findings below came from its runs and are rated as
above.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R3-01
     - The 1.0 tree's 1,040 ``sg13g2_buf_16`` tree cells and 3,878
       balancing ``sg13g2_buf_4`` cells drew 36.6 mW, 40% of the chip's
       power, and its insertion (3.373 ns) and skew (0.534 ns) left 0.127 ns
       and 0.066 ns to the limits.
     - medium
     - The designed tree of the specification's Clock trees section.
     - runs/tree_1.1.rst (tree stage), runs/pass_1.1.rst (routed, sign-off
       power)
   * - R3-02
     - The count banks and counters, which the specification gates, had
       plain enables, and 4,752 flops ran ungated. The reason given for
       taking the counter gates out (a zero-delay race) did not hold: the
       failing run came from the threshold write's variable part select,
       and both of sign-off's simulations load flops at the nonblocking
       update.
     - medium
     - 62 gates behind ``clock_gate``, each bank loading on every gated
       edge; the gate table with enable activity is runs/clock_gates.rst.
     - bench 12 of 12, coverage, mutants (28 of 30, 17 of 20) and gatesim
       on the synthesized netlist; gatesim and equivalence on the final
       netlist in the 1.1 sign-off run
   * - R3-03
     - The tree builder hung some registers on inner nets, a level above
       the leaves, 0.3 ns ahead of their neighbours.
     - low
     - Those registers get a leaf buffer of their own.
     - runs/tree_1.1.rst (runs D and E)
   * - R3-04
     - Sizing the tree cells one at a time read low slews: a cell swap drops
       the estimated wires of its nets until the next estimate, and cells
       came out ``buf_2`` with 0.25 ns of load slew.
     - low
     - Cells are sized level by level, with an estimate between steps.
     - runs/tree_1.1.rst (runs C and D)
   * - R3-05
     - A non-default rule defined on Metal4 and Metal5 only stopped global
       routing with a segmentation fault in the parasitics of the trunk
       nets.
     - medium
     - The trunk rule covers every routing layer, with the default width
       and spacing on Metal1 to Metal3.
     - the global route of the 1.1 pass
   * - R3-06
     - With the SPI clock mux's test input on a core leaf, ``spi_mosi``
       needed more shift-hold delay than its func budget of about 4 ns
       allowed: three pins left, shift hold -0.188 ns (slow) after the tree.
     - medium
     - The clock muxes' test inputs hang on the trunk at their group's branch
       end. The SPI registers then run 0.72 ns ahead of the core registers'
       mean in shift, inside the 1.2 ns port-skew limit.
     - runs/tree_1.1.rst; shift hold in the 1.1 sign-off run
   * - R3-07
     - Release 1.0's resizer put some func hold cells on drivers ahead of
       all their loads: one sat on ``access_address[1]`` ahead of five loads
       on the worst setup path. Reset-leg delays sat ahead of the first gate
       of a reset leg.
     - low
     - Func hold cells go at the capture pin, the largest that the pin's
       setup slack can spare; shift hold and reset cells go at their pins
       within each pin's func budget. The resizer mends only what is left.
     - the delay-cell table of runs/pass_1.1.rst
   * - R3-08
     - The own clock-tree check counted each SRAM clock pin twice (4,383
       core_clk sinks for 4,375). Earliest, latest and skew were right.
     - low
     - Each pin is counted once.
     - the own check's logs in the 1.1 pass
   * - R3-09
     - With only the tree roots listed, the tree builder grew no tree below
       the SPI clock's inverter: 32 falling-edge registers on one net, 729 ps
       of clock slew at typical on 56 pins, and a tree root with 16 loads.
     - high
     - The inverter's output is a tree root, and any tree net over 8 loads
       is split into groups of 8 behind buffers.
     - runs/pass_1.1.rst (first pass against second)
   * - R3-10
     - The ECO's repair global route overflowed at the histogram bank's pin
       edge (GRT-0116), where new SRAM-pin buffers still stood on the pins
       and the route took no pin access.
     - medium
     - New cells are placed before that route, which takes pin access and
       reports overflow instead of stopping; the reroute does the same and
       the detailed router's violations are counted.
     - runs/pass_1.1.rst; the ECO rerun on the first pass
   * - R3-11
     - The ECO sized its setup margin from endpoints read after its own
       edits, found none near a miss and took 0.05 ns; sign-off read
       -0.202 ns after the round.
     - medium
     - The endpoints are read before any edit.
     - runs/pass_1.1.rst (second pass's ECO)
   * - R3-12
     - Hold repair at global route took setup from -0.113 ns to -0.323 ns,
       past the routing gate.
     - medium
     - A second setup round follows hold repair.
     - runs/pass_1.1.rst (-0.054 ns at the gate)
   * - R3-13
     - Tree cells sized on placement estimates left 24 clock pins at up to
       180 ps at typical on the routed layout.
     - medium
     - The ECO's clock session upsizes each tree buffer that drives a clock
       pin over 0.17 ns at the slow corner on sign-off's extraction.
     - sign-off ``clocks`` on the 1.1 layout
   * - R3-14
     - ``-repair_clock_nets`` put a buffer on the core_clk pad net in front
       of the ``dec_clk`` inverter, which the tap step then moved away: the
       buffer drives nothing.
     - low
     - After the retap the tree step removes any buffer left driving
       nothing, and the buffers above it that fed only it (``wire21518`` on
       the fourth pass).
     - runs/tree_1.1.rst (fourth pass, run R)
   * - R3-15
     - The smaller 1.1 core mirrored the row whose top edge meets the
       keep-out, so its VSS rail lay on the keep-out's edge, where the
       follow-pin rail stops: 30 cells east of the keep-out's west edge had
       their VSS pins cut off (sign-off ``grid``, 119 pins and shapes), and
       CI, which ran no grid check, passed the placed database.
     - high
     - The floorplan cuts that row back to the keep-out's west edge like the
       rows under it, and CI runs sign-off's grid check on the placed
       database.
     - ``make check-placed-grid`` (11 of 11 with the change; 25 pins cut off
       on the second pass's placed database without it)
   * - R3-16
     - The ECO's clock session upsizes the buffer in front of a slow clock
       pin, but a driver that is already ``sg13g2_buf_16`` has no next size:
       after the third pass's first ECO round two link A reset-synchroniser
       clock pins read 156.6 ps at typical (0.197 ns at slow) behind a
       ``buf_16`` with 237 fF of wire, and the round would have left them.
     - medium
     - The slow pins of such a net get an ``sg13g2_buf_8`` of their own at
       their centre. On the fourth pass the synchronisers sit beside their
       registers (R3-19), and no pin needed such a buffer.
     - runs/pass_1.1.rst (third pass, second ECO round); sign-off ``clocks``
   * - R3-17
     - The per-cycle current script's consistency test (the registers',
       gates' and clock's power averaged over 100 cycles against the same
       window read at once, at most 5% apart) failed on the 1.1 layout at
       6.7%, with sequential power 6.9% and combinational 11.6% above the
       window and the clock group equal. Verilator leaves names that begin
       with an underscore out of its trace, and Yosys gives most gates and
       330 registers such names, so the dump named 46,686 of the 132,291
       pins. OpenSTA derived the other 85,605 from each gate's function and
       its inputs' duties, an estimate that is not linear in the duties, so a
       10 ns cycle and the 1000 ns window disagreed. The split was exact: the
       toggles and high time of all 22,150 dumped bits summed over the cycle
       files to the window's.
     - medium
     - The bench is built with ``--trace-underscore``, so 132,229 pins take
       their activity from the dump (the other 62 are the bond cells' pad
       pins), and the script fails when more than 1% of the pins get none.
       On the 1.1 layout the test now reads 1.5% (28.91 mW on the window,
       29.34 mW over the cycles) and passes, with switching power equal in
       both readings. The registers still read 3.6% higher over the cycles.
       That is clock-pin internal power under Liberty ``when`` conditions,
       which a cycle reads from its own pin states and the window from the
       product of average duties: a register that holds D equal to Q reads
       3.32 uW on the window and 4.33 uW in a cycle. The cycle figure is the
       closer one. The window's logic power fell from 32.57 to 28.91 mW and
       the highest cycle's VDD current from 47.90 to 42.28 mA. The first
       sign-off's ``make signoff`` ended on the old failure; the fourth
       pass's ran the fixed script on its own layout and passed at 1.5%
       (highest cycle 42.53 mA of VDD).
     - ``make peak-current`` on the 1.1 layout at commit ``abb4f22``
       (Peak supply current record, sections Cycles against the whole
       window and Dump without the gates' pins); the script's failure on
       the 1.1 sign-off dump (85,605 of 132,291 pins without activity)
   * - R3-18
     - The tree stage balanced the trunk on the kit's clock wire estimate,
       which read a trunk segment's wire at twice the extraction (19.2 ps
       against 9.5 ps on a 300 um segment), and the trunk's seven
       ``sg13g2_buf_16`` stages of 0.15 ns each were mostly buffer delay: on
       the third pass the latest sink's trunk took 1.12 ns.
     - medium
     - Trunk segments run up to 600 um, and the tree is built and balanced
       on 0.7 ohm/um and 0.16 fF/um for clock nets, which read the third
       pass's trunk wire and the mean stage delay of every class of clock
       net within 4 ps of the extraction. The longest trunk run has 4 stages, and the tree stage
       reads 2.514 to 2.778 ns against 2.969 to 3.373 ns on the same
       placement.
     - runs/tree_1.1.rst (fourth pass, runs I to S)
   * - R3-19
     - Placement put the link A reset synchroniser 700 um from the link's
       other registers, toward the chip reset, so the tree gave it a branch
       of its own that arrived 0.3 ns after the rest: link A skew 0.300 ns
       on the third pass against 0.067 ns in release 1.0.
     - medium
     - The tree step moves both links' reset synchronisers beside their
       link's registers before the trees are built. Link A's spread on the
       tree stage is then 0.09 ns.
     - runs/tree_1.1.rst (run Q)
   * - R3-20
     - The balance matched subtree means, which leaves a subtree with a
       one-sided spread off-centre (the east tap's gated subtree reached
       0.3 ns beyond the others in run N), and it floored each chain to whole
       buffers, leaving up to one buffer (0.1 ns) short.
     - medium
     - Each level matches midranges, rounds to the nearest whole buffer and
       keeps the first round's target, so an overshoot does not move the
       others. The first round's buffer delay is learned on the level below,
       and ahead of the taps the buffers gave 0.140 ns against 0.123 ns, so
       three taps stand up to 0.1 ns past their target.
     - runs/tree_1.1.rst (runs N, P, R)
   * - R3-21
     - With the reset synchronisers beside their registers the link trees
       read 0.100 ns (A) and 0.054 ns (B) of skew at the slow corner on the
       release layout, against release 1.0's 0.067 and 0.028 ns. On link A
       one leaf of receiver registers (``dropped_gray``) arrives 0.1 ns
       ahead of the rest, and on link B the tree's two halves lie 0.05 ns
       apart, both as the tree builder left them.
     - low
     - Not fixed in release 1.1. A smaller cell on the earlier half of each
       tree (run S) narrowed neither, and buffer chains on the subtrees three
       levels below the mux (run T) overshot, because one ``sg13g2_buf_1``
       is coarser than the spread. Release 1.0 delayed early leaves one at a
       time. The limit of 0.5 ns is met.
     - runs/tree_1.1.rst (runs S and T); own ``clock_tree`` on the release
       layout

Release 1.2
===========

Release 1.2 adds tests aimed at the mutants that release 1.1 left alive, holds
every link restart to 1 us with probe tags, and runs the final netlist with
the layout's delays. One new test found a fault in the merge. The findings are
rated as above.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R4-01
     - In the cycle in which a waiting link made its first insert and turned
       active, the merge judged the other link's head against the new link's
       ``earliest`` bound, which was one cycle old and still the climbing
       estimate of its wait. A head in the half of the time circle below
       that value was issued. With link B held by ``LINK_B_RESET`` and link
       A's next marker held back by the waiting rule, A's marker was issued
       in that cycle and closed the shot, so B's first marker and 20 photons
       came late: ``LOST_B is 22, expected 1`` and a decision set without
       them, on every seed tried, and the same on link A. The restart run
       never showed it because both front ends there have the same latency.
     - high
     - The merge counts a link as waiting in the cycle in which it turns
       active (``active_x_seen``, the register that already withholds the
       frontier in that cycle). The specification's Merge section states the
       exception. Carried to the layout by a new pass from synthesis.
     - ``merge_wait`` (seeds 23, 1 and 2 fail before the fix and pass after
       it); mutants of the three terms that hold the rule are caught by it
   * - R4-02
     - The restart record held only the restarts in which the front end sent
       from the first edge (715.7 ns on RTL) and reported the idle starts
       apart (1,050.1 ns), because an idle front end's traffic gap was
       measured with them.
     - medium
     - The restart run with ``+probe=1`` sends probe markers from the first
       edge of every restart and holds all 40 to 1 us: 390.3 ns on RTL and
       on the final netlist without delays.
     - runs/restart.rst (every restart, with probe tags)
   * - R4-03
     - Five mutants survived on the release 1.1 RTL, two of them in ordinary
       behaviour that no run reached: a tag inserted between entries 0 and 1
       while the reorder buffer fills, and a site of group 6 saturating in
       count bank 1.
     - low
     - Six runs in a second set beside the first (runs/mutants.rst). The
       sorter's mutant is caught by ``saturate``. The reorder buffer's
       survivor sits in entry 0's data mux, whose register is loaded only
       when the mux condition is already 0, and it stays with the three that
       the 1.1 record argued; ``spi_limits`` and ``hold_edge`` try their
       limit cases and reach none of them. SymbiYosys proves the reorder
       buffer's survivor and the merge fix's survivor equivalent at the
       unit, and shows the link monitor's survivor differing there: a link
       reset in the cycle in which the link side is released makes its
       FIFO flush come a cycle early, a case no test reaches.
     - sign-off ``mutants`` on both sets; ``make formal-mutants``
   * - R4-04
     - The first SDF model took the flip-flops' empty RESET_B to Q arc as a
       zero fall delay at the fast corner, and every chain then failed the
       shift with hold races (36 checker lines). It also swallowed every
       ``dec_clk`` pulse at the output pad, whose delay into 10 pF (4.39 ns
       at the slow corner) is longer than the pulse that reaches it.
     - low
     - Empty arcs are no delay, output pads delay each edge as it comes, and
       each output has its own rise and fall delay. All four chains then
       shift at both corners with no checker line.
     - runs/sdf_sim.rst
   * - R4-05
     - At the slow corner the ``dec_clk`` high phase reaching its output pad
       is 4.36 ns, because the ``core_clk`` input pad rises in 0.13 ns and
       falls in 0.77 ns, while the pad takes 4.39 ns from input to output
       into the board's 10 pF. Timing sign-off measures the pad from edge to
       edge and does not see whether the pin completes its swing.
     - medium
     - Not changed in release 1.2. The decision port's window at the pins
       is met (own ``decision_window``). The pad's transistor netlist into
       10 pF (ngspice) crosses 2.0 V and 0.8 V in every cycle at every
       corner, but at the slow corner it reaches only 86% of the 3.0 V
       supply and stays high for 3.604 ns at 50% (36% duty), under the 40%
       that we allow a forwarded clock. About 0.3 ns more high phase at the
       pad's input would meet it. Release 1.3 fixes it by an ECO: a stretch
       gate in the wrapper ``decision_clock`` holds the pin high a delay cell
       longer, for 47.0%, 46.2% and 46.6% at the slow, typical and fast
       corners (R5-01).
     - runs/sdf_sim.rst; runs/pad_waveform.rst; runs/decision_clock_eco.rst
       (``make pad-waveform`` passes on the ECO'd layout)
   * - R4-06
     - The SDF check inside release 1.2's ``make signoff`` failed. The
       workload replay at the slow corner flagged five windows: two SRAM
       enables at power-up, whose change from an unknown level the SRAM
       checker took as an event, and three link receiver registers 9 ns into
       the workload's closing chip reset, while they were held in reset.
       The restart replays at both corners parted from their record after
       link A's fifth restart (one probe shot's decision set fewer at the
       slow corner, and the SPI answers from there on), with no broken
       window.
     - low
     - The checkers now count data windows only out of reset and take no
       change from an unknown level as an event (``5b384e4``). A replay
       that parts from its record is no fault in itself, so the bench now
       judges each whole replay from the netlist's own answers, played back
       to it in Verilator. That needs a stimulus that never waits on the
       answers: three places did (the marker link's probe stop, the latency
       trials and the histogram clear's poll), and the SDF runs use
       ``+open_loop=1``, which takes them off. The judging run's inputs must
       equal the record's, and a control with ``spi_miso`` inverted must
       fail.
     - runs/sdf_sim.rst; self-test case ``flop_check_setup``; the control
       run of every judged replay

Release 1.3
===========

Release 1.3 fixes R4-05 by an ECO on the routed release 1.2 database: the
wrapper ``decision_clock`` stretches the high phase of ``dec_clk`` with an OR
of the inverted clock and a copy of it one delay cell later (the
specification, Decision clock). Before the cells went onto the database, the
change was read against the requirements and the specification in a review
kept apart from its design. The cases below were worked on the release
1.2 database with the cells added in memory and on the pad's transistor
netlist. The first version had two delay cells.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R5-01
     - With two delay cells the high phase at the pad's input is 5.734 ns at
       the slow corner. The pin then swings almost fully, the pad narrows the
       pulse by only 0.10 ns, and the pin is high for 5.638 ns and low for
       4.362 ns (56.4%). The low phase at the slow corner becomes the tight
       one, and with 5% OCV on both edges it reads about 3.88 ns, under
       4.0 ns.
     - medium
     - One ``sg13g2_dlygate4sd3_1``. By the review's simulation that
       gives about 47% at the slow corner and 46% at the fast one, with
       both phases above 4.0 ns under the same OCV spread.
     - ``make pad-waveform`` on the ECO'd layout, at every corner
   * - R5-02
     - The ECO configuration's ``[frozen]`` table excepted ``FILLER_*``,
       but the placement comparison covers only cells with signal pins, so
       the exception could match no change and would fail the check.
     - medium
     - The exception is removed.
     - sign-off ``frozen`` on the ECO'd layout
   * - R5-03
     - The specification said that the OR moves E later by its own delay.
       At the pins E moves slightly earlier (0.014 to 0.041 ns at the slow
       corner), because the OR drives the pad's input with a sharper edge
       than the delay cell before it.
     - low
     - The Decision clock section states it.
     - own ``decision_window`` on the ECO'd layout
   * - R5-04
     - The reason of the new timing exception counted the delay cells
       wrongly.
     - low
     - Corrected in both constraint files.
     - reading ``eco/constraints.patch``
   * - R5-05
     - The pad waveform's edge script read the early rising arrival with
       the late falling one. On the release 1.2 layout the pad's input
       rises at 9.442 to 9.527 ns at the slow corner without derates, so it
       would have read 4.458 ns of high phase where the record has 4.372 ns.
     - low
     - Both edges use the late arrival. The falling edge is read with the
       stretch gate's delayed input timed.
     - ``make pad-input`` on the release 1.2 layout gives 4.372 ns
   * - R5-06
     - The hand-off Liberty view of the ECO'd layout, written with the
       exception, puts the ``dec_clk`` falling edge one delay cell early.
       Timed through the delayed input instead, its rising edge would be
       late. One timing arc cannot hold both.
     - low
     - None needed for our checks, since none uses the falling edge. The
       integration notes state it.
     - doc/integration.rst, Decision port

Release 1.4
===========

Release 1.4 builds a new base layout from sources that hold release 1.3's
function, with spare cell groups, four scan chains of equal length and post-route
repair rounds that route only what they change (the specification, Spare
cells, Scan and Post-route repair rounds). Before the first whole run the
plan was read against the requirements and the specification in a review
kept apart from its design. The cases were worked on the release 1.3
databases, read only, with the plan's rules applied in scratch sessions.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R6-01
     - The spare groups broke the 2.5% area bar. On the release 1.3
       placement the plan's 200 um grid gave 68 groups, 15,176 um² and
       2.65% of the placed standard-cell area. The plan gave the pitch and
       the bar but did not derive the count that joins them, and the grid's
       phase against the macros moves the farthest cell: 230 um left a cell
       388 um from a group.
     - medium
     - The pitch is set on the placed layout, with the farthest cell
       measured for each candidate: 220 um (59 groups, 2.29%, 241 um).
     - the spare check on the placed database (runs/spares_scan_1.4.rst);
       on the final database not yet run
   * - R6-02
     - The plan set dont_touch on the spares without saying when they are
       connected. A dont_touch cell cannot be connected (ODB-0369 at the
       first tie), ``global_connect`` skips it (2,176 supply pins left open),
       and the tie repair after stitching would give each spare input a tie
       cell of its own (272 tie cells became 612).
     - medium
     - The groups are made after the tie repair, the ties are connected and
       the supply pins joined, and only then is dont_touch set. The
       specification states the order and that a later fix must clear
       dont_touch on what it rewires.
     - the placement stage's supply-pin check and the spare check's tie and
       dont_touch items (runs/spares_scan_1.4.rst); sign-off ``grid`` on the
       placed database in CI; ``lvs`` not yet run on a release 1.4 layout
   * - R6-03
     - The plan said that a leaf net with fewer than eight sinks lies within
       100 um of every group, for a spare flop's clock. On release 1.3's
       routed tree 17 of 68 groups had none, the farthest 545 um away
       (``spare_core_51`` in the plan's numbering).
     - low
     - The specification no longer promises it: a fix that uses a spare
       flop or clock gate states its clock wire and the skew it adds, or
       makes the group's buffer a new leaf.
     - none; a figure for the next fix to carry
   * - R6-04
     - Only the chain's end was kept off a synchroniser's first stage, not
       the end of a segment ahead of a lockup latch. Link A's segment ended
       on ``u_link_a_reset_sync.stage2`` with ``stage1`` just before it; one
       row's shift in placement would end it on ``stage1``, which would feed
       both ``stage2`` and the latch and fail the crossing check. The latch
       also stood at that flop, which the tree step then moves, so the latch
       would be a lone far sink of the link A tree (a 700 um sink once
       tripled link A's skew).
     - medium
     - No segment ends on a synchroniser's stage: the last flop that is
       neither a first stage nor a ``stageN`` register moves to the end, and
       the lockup latch stands at it.
     - the floorplan check's chain items in CI; sign-off ``crossings``,
       run alone on a placed database (runs/spares_scan_1.4.rst); the link
       skew in the own clock-tree check not yet run on a release 1.4 layout
   * - R6-05
     - Held wires were copied as special wiring only within 20 um of the
       rerouted nets' guides, and nets were chosen by their pin box. The
       detailed router works in 50.4 um windows and can leave its guide,
       and 234 nets of the release 1.3 route run more than 20 um outside
       their pin box (``u_core.map_wdata_a[25]`` 322 um). A short with an
       unseen held wire would pass the round and fail sign-off hours later.
     - medium
     - Held shapes are chosen by the shapes themselves, within 60 um of a
       rerouted guide, and the wiring check for changed nets reads every
       wire's shapes. After the route every routed segment is tested for
       overlap with every held segment on its layer, and the round fails
       on any.
     - the round's own overlap test, which stopped the first release run on
       a short (runs/release_1.4_first_run.rst); sign-off ``routing``,
       ``drc`` and ``lvs`` not yet run on a release 1.4 layout
   * - R6-06
     - The grid put four groups in the soft blockages at channel mouths,
       which detailed placement does not clear.
     - low
     - Soft blockages count as obstructions when a grid point looks for a
       free spot.
     - the spare check's placement items (runs/spares_scan_1.4.rst)

Tag-loss mends
==============

The sources after release 1.5 mend four faults of the RTL that lost tags, or
counted them on the wrong sites, under input that the documents allow. Each
case below fails on the release 1.5 RTL in a run of the testbench and passes
with the mend (runs/tag_loss_mends.rst, runs/backlog_estimate.rst). Their
layout is built anew from synthesis (runs/layout_tagloss.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R7-01
     - At one tag per 20 ns the full array holds the 11 tags from r to
       r + S − 2,000 when the tag at r + S arrives, and its insert is what
       makes the head releasable. The release flag is one cycle old, so the
       head left as forced and overtook the other link's earlier heads. With
       S = 22,000 (the documented 220 ns) link A merged 12 of 1,000 tags.
     - high
     - A head that leaves the full array counts as forced only when it is
       later than both H and the waiting tag's raw time plus the least
       offset, and that floor joins the link's ``earliest`` bound
       (specification, Horizon and Merge).
     - ``spread`` (``MERGED_A`` 1,000 of 1,000 at S = 22,000 and 21,000);
       model case full_release_floor
   * - R7-02
     - A link with no tag at or after swap_time never switched page, because
       nothing counted the 4096 cycles. ``SWAP_PENDING`` stayed 1, and a link
       that resumed more than 2^23 LSB later counted its photons on the old
       page's sites.
     - high
     - Each corrector counts 4096 cycles from the latch of swap_time,
       through a hold, and then switches (specification, Page swap).
     - ``swap_idle`` (``STATUS`` 0x06f after 4,216 cycles, 0x26d with link B
       held); model case swap_idle_link
   * - R7-03
     - A head was eligible whenever the other link was neither active nor
       waiting, and the wait after a release ended after ``LATENCY_BOUND``
       + 1 cycles whether or not the link had sent. With link B 0.8 us behind
       A, B's first marker with its shot and its first 0.8 us of photons were
       late (``LOST_B`` 19), and a restarted B was first merged 1,061 to
       1,167 ns after its first edge.
     - high
     - While a link is not settled, the other link's heads are eligible only
       up to its idle bound, taken from the other link's reference time, and
       the frontier takes the same bound. The wait is gone (specification,
       Merge). The host keeps ``LATENCY_BOUND`` at least the spread of both
       links' delays.
     - ``lag`` (first traffic after a reset and after a hold, lagging and
       jittering link B, and restarts of a lagging B); the reorder and merge
       model, which finds a lagging link's first photon late when the idle
       bound is taken out; model case lagging_link_start
   * - R7-04
     - The restart budget ended when the first tag left the reorder buffer.
       With the idle bound the other link holds up to ``LATENCY_BOUND``
       cycles of earlier tags at the restart, and the merge issues those
       first.
     - medium
     - The budget counts them: 930 ns at 50 Mtag/s and the default bound
       with both links at their least offsets. The held span also holds the
       other link's tags from its offset spread, and the restarted tag waits
       for its own offset, so the integration notes limit
       (``LATENCY_BOUND`` + S_A + S_B) × rate to 57 (specification, Link
       stop and restart).
     - restart run with probes; runs/restart_offsets.rst (probe, not a
       committed run)
   * - R7-05
     - The estimate's quiet advance also ran while a tag waited at the
       buffer's input with the merge holding the link back. After
       ``LATENCY_BOUND`` cycles the estimate passed that tag's raw time by
       up to 69,000 LSB, every entry became releasable, and a later head
       left before the waiting tag, which was then dropped as late. With a
       link whose front end broke its bound, a head released past a tag at
       the input kept ``earliest`` low, and the merge stopped for good.
     - high
     - While a tag waits at the input, the estimate holds and
       ``hold_count`` reloads. The tags queued behind it are no earlier in
       raw time, so none of them can be passed (specification, Horizon).
     - ``backlog``
   * - R7-06
     - The repair rounds size setup on a global-route estimate with a
       margin capped at 0.5 ns. On the new layout the estimate read the
       register read path 2.1 to 2.8 ns better than sign-off's extraction,
       so three rounds left it 0.607 ns short.
     - medium
     - Up to two sizing rounds after the repair rounds size gates along the
       failing paths on sign-off's extraction, with the wires held, and
       route only the changed nets (specification, Sizing rounds).
     - sign-off ``slack`` on the release layout

Merge stop
==========

The sources after release 1.8 mend a fault of the merge that stopped it for
good under input that the documents allow: a front end past its latency
bound, whose late tags may be dropped and counted but must not cost the
other link its tags. The unit test below fails on the release 1.8 RTL and
passes with the mend (make check-merge-stop). The layout is built anew from
synthesis.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R8-01
     - A front end that broke the latency bound could put a tag into its
       reorder buffer after that link's head had left the array, and below
       that head. The link's ``earliest`` bound then reported the tag, which
       could leave only after the head. With the other link's head between
       the two and its own bound below the first head, neither head was
       eligible again and the merge stopped for good. In the chip the other
       link's FIFO then fills and that link loses tags too.
     - high
     - A settled link's unforced head bounds the other link's head beside
       its ``earliest`` bound. The tag below it is dropped as late when it
       is popped and counted on its link, and the merge goes on
       (specification, Merge and Lateness).
     - ``make check-merge-stop`` (two buffers and the merge, either link
       late, depths 11 and 24); model case tag_below_left_head
   * - R8-02
     - The repair rounds repair setup and hold in func and removal only on
       the chip-reset legs in shift, and the sizing rounds only setup. The
       third repair round's route of the new layout left removal from
       ``spi_cs_n`` to the SPI target's frame-reset pins 0.033 ns short at
       the fast corner in func, and nothing in the flow repaired it.
     - medium
     - Each sizing round repairs removal on sign-off's extraction at three
       corners, in func and then in shift: a delay cell in front of each
       asynchronous pin under 0.1 ns, within its recovery slack in both
       modes (specification, Sizing rounds).
     - sign-off ``slack`` and the recovery and removal check on the
       release layout
