Layout with the merge's head bound (not signed off)
===================================================

``make signoff`` ran in a worktree at ``3f3c822`` (the head bound of
runs/merge_stop.rst and the global route repair on every failing endpoint)
with ``build`` a link to a new, empty folder, on 8 threads. It ended ``make
signoff: FAIL`` after 13,900 s, on one sign-off check: SIGNOFF FAIL with 28
passed and ``slack`` failed. No later commit changes a file that the flow
builds from, so a rerun at main would judge the same layout.

Stages
------

The first global route stopped at the routing gate: after repair its worst
setup was -0.427 ns, at the sorter's count gates (``issue_link`` through the
issue mux and the sorter's compare to ``count_group[0].u_gate_0`` GATE) and
at the merge frontier (``u_link_a_reorder.read_slot`` to ``frontier[4]``),
40 endpoints in all. Setup repair was held to the worst path of each group
(``-repair_tns 0``), and reached -0.244 ns before legalization and the full
reroute. With every failing endpoint repaired (``-repair_tns 100``,
``3f3c822``) the incremental repair reached +0.010 ns and the stage ended at
-0.259 ns, within the gate.

==============================  ==========  ============================================
stage                           time        result
==============================  ==========  ============================================
detailed route                  1,484 s     input of round 1: setup -0.890 ns on
                                            sign-off's extraction (TNS -8.43)
repair round 1                  route       after it -0.018 ns
                                2,203 s
repair round 2                  route       after it -0.554 ns
                                1,954 s
repair round 3                  route       after it -0.373 ns, and removal misses
                                1,024 s     at the SPI frame reset
sizing round 1                              ``_39607_`` nand2_1 to nand2_2: setup
                                            0.066 ns; removal unchanged
==============================  ==========  ============================================

Each round's setup miss is the register read path,
``u_registers.access_address[0]`` to ``response_data[15..18]``, as in the
first layout of release 1.6's mends.

Sign-off
--------

Sign-off's last lines::

    FAIL  slack        40 of 42 items passed, 2471 s
            fail removal/func/typ_1p20V_25C: -0.000654 ns (at least 0), spi_cs_n to u_core.u_spi_target.miso_shift[3]$_DFF_NN0_/RESET_B; 1 of 3040 endpoints miss, by 0.000654 ns in all
            fail removal/func/fast_1p32V_m40C: -0.033323 ns (at least 0), spi_cs_n to u_core.u_spi_target.miso_shift[3]$_DFF_NN0_/RESET_B; 11 of 3040 endpoints miss, by 0.1695 ns in all
    SIGNOFF FAIL pontedera (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The project's recovery and removal check failed on the same paths (``SPI
frame reset, func fast: 4 negative removal checks, worst -0.025 ns``). The
repair rounds judge removal through sign-off's slack check, but their repair
is of setup and hold, and the sizing round sizes only setup paths, so
nothing in the flow repaired the removal misses that the third round's
route left. Every other own check that ran inside the run passed, among them
``merge_stop``, the restart runs on the netlist (``restart_merged_ns``
938.5 ns), the spare cells' checks, the scan shift through every chain and
the SDF records.

What stays open: a repair of the removal misses at ``spi_cs_n`` on the
routed database, as a scripted stage, then ``make signoff`` to SIGNOFF PASS
and the README's figures of that layout. The layout folder and its logs
were not committed (build outputs); no layout picture of this run was made.
