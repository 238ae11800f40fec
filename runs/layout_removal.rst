Layout with the removal repair
==============================

This run builds the merge's head bound on a new layout with the sizing
rounds' removal repair. The layout was built and judged by ``make signoff``
from an empty build folder at ``22b531f``; no later commit changes a file
that the flow builds from.

What the flow builds
--------------------

- **Merge stop.** A settled link's unforced head bounds the other link's
  head beside its ``earliest`` bound, so a tag that a late front end puts
  into its reorder buffer below a head that has already left it is dropped
  as late and counted, and the merge goes on (specification, Merge and
  Lateness; design review R8-01). ``make check-merge-stop`` fails on the
  release 1.8 merge and passes on this one (runs/merge_stop.rst). Both
  models take the bound.
- **Global route repair** works on every failing setup endpoint
  (``-repair_tns 100``); the first layout of the mend stopped at the routing
  gate with only the worst path of each group repaired
  (runs/layout_merge_stop.rst).
- **Removal repair in the sizing rounds.** The layout built at ``3f3c822``
  failed sign-off's ``slack`` check alone, on removal from ``spi_cs_n`` to
  the SPI target's ``miso_shift`` resets (-0.033 ns at the fast corner in
  func), which the third repair round's route left and no stage repaired.
  Each sizing round now puts a delay cell in front of every asynchronous
  set or reset pin under 0.1 ns of removal on sign-off's extraction at the
  slow, typical and fast corners, in func and then in shift, within the
  pin's recovery slack in both modes (specification, Sizing rounds; design
  review R8-02).

Runs
----

**From an empty folder, at** ``22b531f``. ``make signoff`` ran in a worktree
at that commit with ``build`` a link to a new, empty folder on a new
machine, on 8 threads, beside small jobs. It reached the final database in
5 h 13 min (20:14 after a start at 15:01).

==============================  ==========  ============================================
stage                           time        result
==============================  ==========  ============================================
synthesis to placement          3 min 30 s
clock trees and repair          348 s
global route                    443 s       setup -0.259 ns after repair, within the
                                            0.3 ns routing gate
detailed route                  2,986 s     setup -0.788 ns on sign-off's extraction
                                            (``access_address[0]`` to
                                            ``response_data[17]``)
repair round 1                  4,993 s     the held route did not close (5 router
                                            violations), whole die routed again;
                                            after it -0.018 ns and one SRAM output
                                            at 72.2 fF against 64 fF
repair round 2                  5,073 s     whole die routed again (2 violations
                                            after the held route); after it
                                            -0.554 ns
repair round 3                  2,631 s     307 nets routed, held; after it
                                            -0.373 ns, and removal from
                                            ``spi_cs_n`` at -0.033 ns (fast) and
                                            -0.0007 ns (typical) in func
sizing round 1                  1,775 s     ``_39607_`` nand2_1 to nand2_2 (setup
                                            -0.373 to 0.066 ns); 28 delay cells at
                                            ``miso_shift`` reset pins in func
                                            (worst removal at fast -0.033 to
                                            0.142 ns), none in shift; 91 nets
                                            routed, held, no violation at them
sizing round 2 check            141 s       passed (83 items): setup 0.066 ns,
                                            hold 0.097 ns
finish and GDS                  607 s
sign-off run and own checks     see below
==============================  ==========  ============================================

After each repair round the sign-off verdicts were those of the run at
``3f3c822`` (runs/layout_merge_stop.rst): -0.018, -0.554 and -0.373 ns on
the register read path, and the same removal misses after the third. That
record gives its detailed route's result as -0.890 ns, where this run read
-0.788 ns.

Sign-off
--------

``make signoff`` started the sign-off run, the views and the SDF runs at
20:14. Sign-off's lines as they stood at 22:15::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  parasitics   3 of 3 items passed, 2245 s
    PASS  electrical   19 of 19 items passed, 2245 s
    PASS  slack        42 of 42 items passed, 2246 s
    PASS  corners      12 of 12 items passed, 2246 s
    PASS  equiv        6 of 6 items passed, 3103 s
    PASS  antenna      1 of 1 items passed, 4239 s
    PASS  routing      6 of 6 items passed, 4339 s
    PASS  placement    3 of 3 items passed, 4348 s
    PASS  bench        18 of 18 items passed, 4353 s
    PASS  grid         11 of 11 items passed, 4381 s
    PASS  power        6 of 6 items passed, 4434 s
    PASS  exceptions   3 of 3 items passed, 4461 s
    PASS  constrained  19 of 19 items passed, 4462 s
    PASS  clocks       19 of 19 items passed, 4462 s
    PASS  sdc          25 of 25 items passed, 4462 s
    PASS  crossings    14 of 14 items passed, 4473 s
    PASS  coverage     3 of 3 items passed, 4611 s
    PASS  ir           2 of 2 items passed, 4659 s
    PASS  rtl          6 of 6 items passed, 4718 s
    PASS  macros       15 of 15 items passed, 4753 s
    PASS  gatesim      24 of 24 items passed, 4775 s
    PASS  lvs          22 of 22 items passed, 5080 s
    PASS  mutants      2 of 2 items passed, 5589 s
    PASS  drc          3 of 3 items passed, 6640 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared

The removal misses are gone: sign-off's slack check passed every item, in
both modes at the three corners. The sizing round's own judgement of the
routed result read setup 0.066 ns (slow, func) and hold 0.097 ns (fast).
At 22:22 DRC passed too (``PASS  drc  3 of 3 items passed, 6640 s``) and
sign-off ended ``SIGNOFF PASS pontedera: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``; runs/signoff.csv is that run's record.
The own checks had just started (the scan chains matched) and the six SDF
replays had run for 2 h without a result when this record was written, so
``make signoff`` had not ended and its own checks have no recorded result.

.. image:: img/clock_tree_removal.png
   :width: 360

The picture is ``make clock-picture`` on this run's ``final.odb``: the
core_clk trunk (16 cells), taps (27), free subtrees (499), gated subtrees
(829), balancing buffers (109) and the link and SPI trees (119).

**From an empty folder, at** ``cdcbe61``. Only the README, ``doc/`` and
``runs/`` differ from ``22b531f`` there. ``make signoff NUM_CORES=8`` ran in
a worktree at that commit with ``build`` a link to a new, empty folder on a
new machine, alone on the 15-core machine, from 11:31. Every stage's result
repeated the run above: the same detailed-route verdict, the same repair
round verdicts and the same sizing round.

==============================  ==========  ============================================
stage                           time        result
==============================  ==========  ============================================
synthesis to placement          4 min 27 s
clock trees and repair          378 s
global route                    478 s
detailed route                  2,674 s     setup -0.788 ns on sign-off's extraction
                                            (``access_address[0]`` to
                                            ``response_data[17]``), removal misses at
                                            ``u_core_reset_sync.stage1`` in shift
repair round 1                  5,599 s     route 5,015 s; after it -0.018 ns and
                                            ``u_hist_1`` ``A_DOUT[22]`` at 72.21 fF
repair round 2                  4,552 s     route 4,043 s; after it -0.554 ns
repair round 3                  2,602 s     route 2,147 s; after it -0.373 ns and
                                            removal from ``spi_cs_n`` to
                                            ``miso_shift[3]`` at -0.0007 ns (typical)
sizing round 1                  1,595 s     ``_39607_`` nand2_1 to nand2_2 (setup
                                            -0.373 to 0.066 ns); 28 delay cells at
                                            ``miso_shift`` reset pins in func (worst
                                            removal at fast 0.142 ns), none in
                                            shift (0.108 ns); 91 nets routed
sizing round 2 check            120 s       passed (83 items)
finish and GDS                  467 s       final database at 16:38, GDS at 16:46
==============================  ==========  ============================================

The final database was written 5 h 7 min after the start and the GDS
5 h 15 min after it. Sign-off, the views and the SDF runs started at 16:46.
At 17:10 sign-off's lock, design, size, structure, placement and crossings
checks had passed; the run was stopped there, when the session had to land,
so this run has no sign-off verdict, own check or SDF result either.
