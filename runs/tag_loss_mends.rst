Mends for three tag-loss faults
===============================

Three faults of the RTL lost tags or counted them on the wrong sites under
input that the documents allow. Each has a mend and a test of the
testbench that fails on the release 1.5 RTL. The mends and tests are in the
sources on main, and their layout, built anew from synthesis, does not yet
sign off (runs/layout_tagloss.rst).

The faults
----------

**Reorder spread one entry short.** At one tag per 20 ns the array holds the
11 tags with raw times r to r + S - 2,000 when the tag at r + S arrives, and
inserting that tag is what makes the head releasable. The release flag is
registered from the previous cycle's horizon, so the full array released its
head as *forced*, and the forced head overtook the other link's earlier
heads. With S = 22,000 LSB (the specification's 220 ns) link A merged 12 of
1,000 tags and lost 988 as late.

**Page swap without its 4096-cycle switch.** Nothing counted the 4096 cycles
after swap_time was latched, so a link with no tag at or after swap_time kept
the old page, ``SWAP_PENDING`` stayed 1 (``STATUS`` 0x01f, and 0x23d with link
B held over the swap), and a link that resumed more than 2^23 LSB later
counted its photons on the old page's sites.

**A lagging link's first tags dropped after a hold.** A head was eligible
whenever the other link was neither active nor waiting, and the wait ran out
``LATENCY_BOUND`` + 1 cycles after a release whether or not the link had
sent. The other link then issued up to its own horizon, and the lagging
link's first tags, inside the latency bound, came out late: with link B
0.8 us behind A, ``LOST_B`` was 19 (B's first marker with its shot and its
first 0.8 us of photons), and a restarted B was back in service after
1,061 to 1,167 ns.

The mends
---------

- The reorder buffer counts a head that leaves a full array as forced only
  when it is later than both the horizon and the waiting tag's raw time plus
  ``MIN_OFFSET_x``, and that floor joins the link's ``earliest`` bound.
- Each corrector counts 4096 cycles from the latch of swap_time and then
  switches its page if no tag has, through a link hold too.
- While link y is not active, or turned active only in this cycle, a head of
  link x is eligible (unless forced) only when it is no later than
  I_y = R_x + sign_extend(``MIN_OFFSET_y``) - ``LATENCY_BOUND`` x 1000
  (mod 2^24). R_x takes the raw time of x's first insert after a hold,
  advances 999 LSB a core cycle and is never behind x's estimate, so a
  backlog does not drag it back. The frontier takes the same bound, and the
  wait after a release is gone. The host keeps ``LATENCY_BOUND`` at least
  the spread, over both links together, of a tag's delay from timestamp to
  insert, and the core clock within 0.1% of the front ends' time base.

The first form of the third mend bounded x by its estimate less 1 us and
``LATENCY_BOUND`` x 10 ns. At full load on both links it failed the restart
run: under a backlog the estimate follows the old tags being inserted, every
hold added 2 to 3 us of backlog that could not drain at 100 Mtag/s (FIFO
peaks of 253 and 301), and the next hold flushed tags captured microseconds
earlier. The reference time R_x fixed that.

Figures
-------

From a unit bench of two reorder buffers and the merge (not committed),
worst of three seeds, and from the project's testbench:

=========================================  ==========  ==============  ==============
figure                                     before      first form      mend
=========================================  ==========  ==============  ==============
lagging B (0.8 us), B late after a stop    681         0               0
first B tag merged after B's first edge    1,085 ns    1,499 ns        530 ns
same, B's offsets 80,000 LSB lower         (late)      1,499 ns        890 ns
``LOST_B``, four first-traffic cases       19, 12,     0               0
                                           19, 5
full load with 40 stops: FIFO peak         7           148             45
full load: worst restart                   454 ns      1,954 ns        914 ns
project restart run: FIFO peak A / B       42 / 43     253 / 301       41 / 41
cells without buffers and ties             29,767      32,332          32,098
=========================================  ==========  ==============  ==============

The spread test gives ``MERGED_A`` 1,000 of 1,000 at S = 22,000 and 21,000
with the mend; the page swap test reads ``STATUS`` 0x06f 4,216 cycles after
the latch, and 0x26d with B held.

Where it stands
---------------

With the mends, the bench passes: the first set of 12 runs and the second
set with ``spread``, ``swap_idle`` and ``lag`` (21 runs), and
``restart +probe=1`` at seeds 1 to 13. Two expectations of the bench changed
with the idle-link rule: a slower link's first tags after a chip reset may be
lost only where the links' delays differ by more than ``LATENCY_BOUND`` x
10 ns, and the restart run's probe guard counts the probe shots' decision
sets instead of ending 780 ns after the resume, because at 100 Mtag/s the
busy link's lag of about ``LATENCY_BOUND`` cycles never drains and a probe
set started 745.5 ns after the resume at seed 6. Set one short, the count
fails seed 2. Coverage is 98.95% of lines and 98.54% of branches over both
sets (98.3% and 98.0% on the first), and sign-off's mutant draw caught 26 of
30 (bar 26) and 18 of 20 of the control set, measured before the guard
change. No better test was written for the four survivors: a 32 LSB
shift of link B's idle bound (``tag_merge.sv``), which stays inside the
crossing's jitter at the pins, the stretch gate's undelayed input (timing
only), and three known survivors of runs/mutants.rst.

The documents (Link stop and restart, Horizon, Merge, Frontier, FIFO depth,
Latency and the front-end rules of the integration notes) describe the
mended RTL. The cell count rises to 32,098 against the plan's 31,000.
