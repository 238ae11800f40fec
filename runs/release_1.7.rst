Release 1.7
===========

Release 1.7 is documents only, on release 1.6's layout. The specification's
Latency table now gives the steps of both ways a shot closes, 17 to 18 cycles
from the capturing edge to ``dec_valid`` when a marker closes it and 15 to 16
when the frontier closes it on a tag that its window rejects (a probe measured
17.02 to 17.99 and 15.01 to 15.99, runs/latency_steps.rst). Link stop and
restart no longer counts a higher least offset of the restarted link in the
wait that a restart adds, since the idle bound takes that link's own least
offset, and gives a probe's first merges of 850 to 988 ns for tags within 220
ns of the least offset (runs/restart_offsets.rst) in place of a 140 ns
threshold. No file that ``make signoff`` builds from differs from release
1.6's, so its layout and ``make signoff`` runs are release 1.6's. It is commit
``7c60223``, and ``signoff run signoff/pontedera.toml --release`` at
``7c60223`` on that layout gave SIGNOFF PASS with 30 checks (3,145 s on 6
threads), the record check finding all 24 figures within tolerance.
