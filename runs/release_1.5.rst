Release 1.5
===========

Release 1.5 is documents only, on release 1.4's layout: the specification, the
interface and the integration notes now describe the core reset as built, the
rule for changing ``MIN_OFFSET_x``, the release wait of ``LATENCY_BOUND`` + 1
cycles, the latency steps (runs/latency_steps.rst), the receiver's first two
link edges after a chip reset, the burst density that the reorder spread
assumes, and the link clocks' tolerance and duty cycle. It is commit
``8f03c07``. No file that ``make signoff`` builds from differs from release
1.4's, so its layout and ``make signoff`` run are release 1.4's, and ``signoff
run signoff/pontedera.toml --release`` at ``8f03c07`` on that layout gave
SIGNOFF PASS with 30 checks (1,511 s), the record check finding all 24 figures
within tolerance.
