Synthesis: choosing REORDER_DEPTH
=================================

The specification plans about 31,000 cells at ``REORDER_DEPTH`` 16 and lets the
depth move between 8 and 24 to come nearest that figure after the first
synthesis. We ran the project's synthesis (``make synth``, OpenROAD-flow-scripts
with ``ABC_AREA = 1`` and ``REMOVE_ABC_BUFFERS = 1``) on the complete RTL at the
planned depth and then at three smaller depths. Cells are counted without
buffers and ties, as the flow's ``reports/area.txt`` gives them.

=====  ==========  ==========  ============  ==============
depth  logic       registers   cells         std area (um2)
=====  ==========  ==========  ============  ==============
16     29,479      5,042       34,521        501,014
12     26,751      4,784       31,535        463,623
11     25,921      4,720       30,641        454,320
10     25,161      4,656       29,817        444,786
=====  ==========  ==========  ============  ==============

Each entry of the two reorder buffers costs about 790 cells, so the planned
depth overshoots by 11%. Depth 11 lands 359 cells under 31,000 and depth 12
lands 535 over, so we set ``REORDER_DEPTH = 11``. The correctable skew spread
follows at 20 ns per entry and is now 220 ns. No function changed.

The 16-entry figure is from the first synthesis of the integrated core; the
others are reruns with only the parameter changed. Buffers (about 9,000 after
ABC) are left out because repair replaces them in placement.
