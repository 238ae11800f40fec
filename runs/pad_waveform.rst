dec_clk at the pin, transistor level
====================================

The forwarded clock ``dec_clk`` leaves the die through a ``sg13g2_IOPadOut16mA``
(``u_pad_dec_clk``) into the controller's 10 pF. Sign-off times this pad from
edge to edge with its Liberty tables, so it cannot show whether the pin
completes its swing within a phase. At the slow corner the high phase that
reaches the pad's core input is only about 4.4 ns, because the ``core_clk``
input pad rises in 0.13 ns and falls in 0.77 ns, while the output pad itself
takes about 4.4 ns into the load. We therefore simulated the pad's transistor
netlist in ngspice at the three corners of the kit's pad Liberty views, driven
by the edges that the layout delivers to its input.

Method
------

``scripts/checks/pad_input.tcl`` loads the final database with sign-off's
parasitics of one corner and the func constraints, and reads the arrival and
slew of both edges at ``u_pad_dec_clk.u_cell/c2p`` without the OCV derates. The
layout is that of release 1.2 (``final.odb`` and the parasitics of its
``make signoff`` run). Its worst setup slack of 0.316 ns and its D - E of
-7.782 to -5.193 ns match that release's record.

======  ==============  ==============  =========  ===============  ===============
corner  c2p rise (ns)   c2p fall (ns)   high (ns)  rise slew (ns)   fall slew (ns)
======  ==============  ==============  =========  ===============  ===============
slow    9.527           3.900           4.372      0.390            0.343
typ     7.883           2.462           4.578      0.256            0.220
fast    6.937           1.666           4.728      0.171            0.162
======  ==============  ==============  =========  ===============  ===============

The slow high phase of 4.372 ns agrees with the 4.36 ns of the SDF replay,
which carries the derates. The slews are the standard cells' 20 to 80% figures.

``scripts/checks/pad_waveform.py`` then writes one deck per corner under
``build/checks/pad/`` from the kit, runs ``ngspice -b`` on it and reads its
``.meas`` results. Nothing of the kit is copied into the repository.

=================  ==========================================================
Deck part          Content
=================  ==========================================================
Pad cell           ``sg13g2_IOPadOut16mA`` and its subcircuits, taken from the
                   kit's ``sg13g2_io.spi`` at run time
Models             ``cornerMOSlv.lib`` and ``cornerMOShv.lib``, sections
                   ``mos_ss``, ``mos_tt`` and ``mos_ff``, PSP through the
                   kit's OSDI files
Corners            slow 1.08 V / 3.0 V / 125 C, typ 1.2 V / 3.3 V / 25 C,
                   fast 1.32 V / 3.6 V / -40 C, read from each pad Liberty's
                   ``voltage_map`` and ``nom_temperature`` and checked against
                   its file name
Load               10 pF from the pin to ground, standing for package, board
                   and receiver together
Input              a 100 MHz trapezoid at ``c2p`` with the layout's high time
                   and its 20 to 80% slews stretched to full ramps (over 0.6)
Run                7 cycles, the first 2 for settling, 5 ps step
=================  ==========================================================

The kit's diode models stop the transient with "Timestep too small" in the
antenna diode's internal node, at 25 C as well as at 125 C, so the deck
replaces every diode of the pad (the two pin diodes and the clamp gates'
antenna diodes) by its zero-bias junction capacitance from ``diodes.lib``,
about 130 fF at the pin in all. At the typical corner, with the pin diodes
left in, the pin's first 50% rising crossing came 6 ps earlier than with the
capacitors, and that run stopped on the falling edge. In every run the pin
stays within 8 mV of the rails, where the diodes do not conduct.

Limits
------

The controller's input is taken as an LVCMOS 3.3 V receiver, VIH 2.0 V and
VIL 0.8 V. This is our assumption, since the controller's input is not
specified. Every measured cycle must rise through VIH and fall through VIL,
and its high and low times at 50% of the I/O supply must each be at least 40%
of the period (4.0 ns), the duty-cycle tolerance that we assume for a clock
input at 100 MHz. The D - E window of the specification's Decision clock
section is checked at the slow and fast corners: the data pads are the same
cell, so we move each word edge by the change of the rise or fall delay from
the Liberty to the simulation, the ``dec_clk`` edge by the change of the rise
delay, and take the result from the margins of the ``decision_window`` check
of the same layout.

Results
-------

The ``pad-waveform`` target (``flow/pad.mk``) on the release 1.2 layout gave:

===========================  ============  ============  ============
figure                       slow          typ           fast
===========================  ============  ============  ============
I/O supply (V)               3.00          3.30          3.60
input high time (ns)         4.372         4.578         4.728
rise 10 to 90% (ns)          not reached   2.386         1.676
fall 90 to 10% (ns)          not reached   2.224         1.575
rise delay at 50% (ns)       4.115         2.546         1.778
Liberty rise delay (ns)      4.394         2.673         1.870
fall delay at 50% (ns)       3.348         2.068         1.381
Liberty fall delay (ns)      4.061         2.275         1.505
high time at 50% (ns)        3.604         4.100         4.331
low time at 50% (ns)         6.396         5.900         5.669
duty cycle (%)               36.0          41.0          43.3
lowest peak (V)              2.588         3.247         3.600
lowest peak (% of supply)    86.3          98.4          100.0
highest trough (V)           0.028         -0.006        -0.008
D - E setup margin (ns)      1.132         n/a           0.893
D - E hold margin (ns)       0.734         n/a           2.514
===========================  ============  ============  ============

Every cycle measured the same to within a millivolt and a picosecond, so the
waveform had settled. The check ends::

    NOTE  slow: the pin turns before 90% of its swing on rising and falling edges
    FAIL  slow: high time at 50% 3.604 ns, under 4.00 ns
    pad_waveform: FAIL

Verdict
-------

The pin crosses VIH and VIL in every cycle at every corner, so the controller
sees every ``dec_clk`` edge. The lowest high level is 2.588 V at the slow
corner, 0.59 V above VIH.

At the slow corner, however, the pin does not complete its swing. It turns
at 86% of the 3.0 V supply, and its high time at 50% is 3.604 ns, a duty cycle
of 36%, under our 40% limit, so the check fails there. The pad narrows the
pulse by a further 0.77 ns, because its fall delay (3.348 ns) is shorter than
its rise delay (4.115 ns). Part of that is the incomplete swing itself, since
the falling edge starts from 2.59 V instead of 3.0 V. The Liberty puts the two
delays only 0.33 ns apart. A run by hand with a 4.8 ns high time at the pad
input (``--high-ns 4.8``) gave 4.202 ns at the pin, a peak of 2.720 V (90.7%)
and a pass. Between the two runs, about 0.3 ns more high phase at the pad
input (4.66 ns) would meet the limit. The typical and fast corners pass, with duty cycles of 41.0% and 43.3%.

The D - E window still holds with the simulated delays. Both delays come out
shorter than the Liberty's, the fall delay more so (by 0.713 ns at the slow
corner against 0.279 ns for the rise), so a word that starts with a falling
edge moves 0.434 ns earlier against the ``dec_clk`` edge. The hold-side margin
at the slow corner drops from 1.168 to 0.734 ns, and the setup side stays at
1.132 ns. At the fast corner the margins are 0.893 and 2.514 ns. Note that a
data word lasts at least a cycle, so its falling edge starts from the full
supply and is slower than the clock's. If it were as slow as the Liberty's,
the setup margin at the slow corner would lose the 0.279 ns rise shift and
keep 0.853 ns.

Self-test
---------

The ``pad-waveform-selftest`` target runs the slow corner into 100 pF and must fail
on the swing. It does::

    selftest pad_waveform: fails as it should: FAIL  slow cycle 3: the pin reaches 0.642 V, under VIH 2.0 V

A 1.0 ns input pulse at the slow corner (``--high-ns 1.0``, by hand) never
moves the pin at all (peak 0.000 V) and fails the same way. A corner whose
deck cannot run, or any missing crossing, also fails the check.

What was not run or modelled
----------------------------

- Package and bond-wire inductance, the board trace and its reflections, and
  any receiver capacitance beyond the 10 pF.
- Supply noise and ground bounce. The supplies are ideal, although the nine
  data pads beside ``dec_clk`` switch in the same cycle.
- The pad's layout parasitics. The kit netlist has none.
- The diodes' nonlinear behaviour, replaced by fixed capacitance as above.
- The data pads themselves. Their delays are inferred from the clock pad's,
  as described under Limits. The typical corner has no D - E figure, because
  sign-off does not time it.
- Mismatch and statistical models, and the OCV derates on the input edges.

ECO'd layout
------------

The decision clock ECO (runs/decision_clock_eco.rst) stretches the high phase
at the pad's input to 5.060, 5.013 and 5.013 ns at the slow, typical and fast
corners. ``make pad-waveform`` on that layout, with sign-off's parasitics of
its own run, passes at every corner:

=================================  ==============  ============  ==============
figure                             slow            typ           fast
=================================  ==============  ============  ==============
high time at 50% (ns)              4.700           4.615         4.655
low time at 50% (ns)               5.300           5.385         5.345
duty cycle (%)                     47.0            46.2          46.6
lowest peak (% of supply)          93.5            99.3          100.1
D − E setup / hold margin (ns)     1.119 / 1.105   n/a           0.890 / 2.546
=================================  ==============  ============  ==============

The edge script now reads the late arrival of both edges and times the
stretch gate's delayed input for the falling edge (review line R5-05). On the
release 1.2 layout it gives the same 4.372, 4.578 and 4.728 ns as above. The
check and its self-test are part of ``make signoff``.
