Release 1.0
===========

Release 1.0 of Pontedera-TTP is commit ``9695531``: the frozen RTL of
``9efd818``, the flow of ``feec6b1`` (the ECO of ``792ea89`` with its round
loop, and the Liberty views without ``set_driving_cell``) and the sign-off
figures that ``make signoff`` recorded in runs/signoff.csv. Later commits
change only records and documents.

Sign-off
--------

``signoff run signoff/pontedera.toml --release -j 8`` on the layout of the
sign-off pass (runs/signoff_pass.rst), in its own folder
(``build/signoff/release``), with an empty ``signoff/pending``::

    SIGNOFF PASS pontedera: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

It took about 58 minutes on 8 threads (DRC 1,986 s). The record check
compared 24 items against runs/signoff.csv and all lay within 2% (the
figures were equal). The release DRC ran 591 KLayout rules with density and
left out the kit's extra rules, which the command does for a release of over
10,000 cells; the run inside ``make signoff`` on the same GDS ran 863 rules,
extra rules included, and was clean as well. Both runs list the 1,062
markers where a bond pad meets its I/O cell inside the kit's cells as not
counted, and leave the SRAMs and pad cells as black boxes.

The sign-off run inside ``make signoff`` on the same layout gave SIGNOFF PASS
with 29 checks passing and wrote the record.

=====================================  ======================  ==========================
target                                 specification           release layout
=====================================  ======================  ==========================
setup, func, slow                      no negative slack       0.142 ns
hold, func and shift, all corners      no negative slack       0.033 ns (fast)
recovery and removal, both modes       no negative slack       0.208 ns (removal, fast)
slew, capacitance, fanout              Liberty and SDC limits  no pin over
clock slew, port skew                  150 ps; 2% or 300 ps    78.8 ps; 1.126 of 1.2 ns
static IR drop                         3% per rail             0.71% VDD, 0.63% VSS
power, sustained workload              (stated only)           91.75 mW at typical
DRC with density, LVS                  clean, no waiver        clean
gate-level runs, both netlists         all pass                24 of 24
coverage, lines and branches           90%                     98.3%, 98.1%
mutants                                26 of 30, 14 of 20      27 of 30, 19 of 20
die area                               at most 6,002,500 um2   6,002,500 um2
=====================================  ======================  ==========================

Own checks
----------

Inside ``make signoff`` on the release layout, all passing: clock insertion
3.373 ns and core_clk skew 0.534 ns (slow; 0.6 ns own limit), link skews
0.067 and 0.028 ns; D - E -7.876 to -5.427 ns (slow) and -6.303 to
-5.035 ns (fast) inside -8.95 to -4.3 ns; TopMetal2 spacing clean;
utilisation 51.99%; the four-state run with every output known after reset;
scan shift on all four chains; the pin order of 88 pads
(runs/pin_order.csv); and the supply table (runs/supply_currents.rst: VDD
63.92 mA, IOVDD 4.56 mA, averages). ``make own-checks-selftest`` shows each
own check failing on its bad input.

Restart under load
------------------

================================  =================  ========================
run                               worst back in       other checks
                                  service
================================  =================  ========================
RTL, bench ``test=restart``       715.7 ns           tags of the other link,
                                                     lost-tag counter and
                                                     configuration checked
                                                     by the bench: pass
final netlist, own ``restart``    439.1 ns           the same bench checks:
(no delays annotated)                                pass
================================  =================  ========================

Each run stops each link clock 20 times at random phases under sustained load
(runs/restart.rst has seeds and figures). The final-netlist run has no routed
delays annotated.

Recovery and removal
--------------------

runs/recovery_removal.rst, written by ``scripts/checks/recovery_report.py``
on the release layout: every asynchronously reset register (2,944) in both
modes at both corners, per reset domain (chip, link A, link B, SPI frame).
Every timed check is met; the worst is removal 0.227 ns in func at the fast
corner on ``u_core.u_spi_target.miso_shift[31]`` (SPI frame reset). Checks
that the case analysis leaves untimed are listed there with their reason.

Hand-off views
--------------

``make views`` on the release layout: ``pontedera_chip.gds``, ``.lef``,
Liberty and SPEF for the slow, typical and fast corners (one session each),
the netlist with and without physical cells, and both SDC files as signed
off (doc/integration.rst, Hand-off views).

Open items
----------

- Release 1.0 gives supply current as averages only. After it, on the same
  layout, runs/peak_current.rst added per-cycle figures (highest VDD cycle
  79.50 mA at the typical corner, without delays); the current within a
  cycle and at the other corners is still not given.
- The restart run on the final netlist has no routed delays annotated.
- Three mutants of 30 survive and one of 20 in control logic
  (runs/mutants.rst).
- Thin margins: hold 0.033 ns at the fast corner, shift port skew 1.126 of
  1.2 ns, core_clk skew 0.534 of 0.6 ns.
- No ``make signoff`` of this flow has run from an empty build folder; the
  sign-off pass started from the closing pass's routed database, whose
  stages up to the detailed route are this flow's.
