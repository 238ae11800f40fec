Merge loop: pop fanout and depth
================================

In the first placement run (Placement: first full-size runs, run 1) the worst
path went from a reorder buffer's output register through the merge's compare
and back into that register's load select, with about 5.5 ns of buffer chains
under the pop nets. The pop decision was a load enable or select on every
data register of the loop: the front and second entries of both output
queues, the merge's issue register, and the last issued time with its age
counter. That made about 150 loads per link.

We now keep the pop off every data register. Each output queue is two slots
with a read slot, a write slot and a second-entry register of its own. A free
slot is loaded from the array head in every cycle, whether or not a tag is
pushed, so the pop only toggles the read slot and updates the two valid bits.
The merge copies both heads in every cycle and picks the issued copy with
``issue_link`` in the next cycle. The last issued time is taken from the issue
register in the cycle after an issue and stored a cycle later, with its age
starting at one so that it still expires 4096 cycles after the issue. The
``earliest`` bound now runs its three compares side by side, with the same
result as before, to make up for the slot select in front of it.

Cycle behaviour is unchanged. We built the testbench twice, on the committed
RTL and on the new one, with a monitor bound to ``tag_merge`` that writes
every merge port in every core cycle (heads, pops, ``earliest``, issue,
frontier and counter pulses). All eleven bench runs gave identical traces,
from 58,120 to 251,297 cycles each, including the burst run with its late
tags.

Figures
-------

Both netlists come from ``make synth`` (ORFS, ``ABC_AREA = 1``, slow Liberty)
and are read by OpenSTA at the slow corner with ideal clocks, no wires, the
func constraints and 5% derates. Loads are counted through buffers and
inverters, as repair sees a net once it removes them. Depth counts the cells
on the worst path from the output queue registers back to a register driven
by the pop, buffers and inverters left out.

==========================================  ==============  ==============
figure                                      committed RTL   new RTL
==========================================  ==============  ==============
largest net driven by the pop decision      71 loads        13 loads
other pop nets on that path                 63              10, 9
logic depth of the loop                     23              19
loop slack at synthesis (ns)                5.22            5.24
register net at the start of the loop       13 (head_time)  60 (read_slot)
``earliest`` path slack (ns)                4.48            5.69
sorter count path slack (ns)                3.53            3.17
cells without buffers and ties              30,930          31,228
registers                                   4,743           4,780
==========================================  ==============  ==============

The synthesis slack does not show the placement problem, because it has no
wires and ABC's buffer trees are still in place. The figure that matters is
the pop fanout, which no longer needs a buffer chain. The read slot register
still drives 60 pins (the head select of 32 bits), but it does so from the
clock edge. The sorter loses 0.36 ns to the select on ``issue_time``.

The pop path before and after, from the OpenSTA reports::

    before  Startpoint: u_core.u_link_b_reorder.head_time[1]$_DFFE_PP_
            Endpoint: u_core.u_link_b_reorder.head_time[9]$_DFFE_PP_
            RESULT pop slack 5.216003 logic_depth 23 widest_net_loads 71
    after   Startpoint: u_core.u_link_b_reorder.read_slot$_DFFE_PN0P_
            Endpoint: u_core.u_link_b_reorder.skid_valid$_DFFE_PN0P_
            RESULT pop slack 5.237716 logic_depth 19 widest_net_loads 60

The 60 on the new path is the read slot register's own net. The pop nets on
it carry 10 and 9 loads.

Commands
--------

::

    make synth BUILD=build/rtl-merge NUM_CORES=4
    sta -no_splash -exit loop_sta.tcl    # NETLIST, SDC set to the synthesis results

The OpenSTA script reads the slow standard-cell, pad and SRAM Liberty, links
``pontedera_chip``, reads ``1_2_yosys.sdc`` with 5% derates, then runs
``find_timing_paths`` from the output queue registers (``head_time``,
``head_forced``, ``out_valid``, ``skid_valid``, or the slots and slot
registers) to every register of the two reorder buffers and the merge. For
each cell on the worst path it counts the loads of the output net, walking
through ``sg13g2_buf_*`` and ``sg13g2_inv_*``.

Checks on the new RTL
---------------------

==========================================  ==================================
check                                       result
==========================================  ==================================
``signoff --only lock,design,bench``        17 of 17, figures as before
``signoff --only coverage,mutants``         coverage 3 of 3, mutants 27 of 30
                                            and 19 of 20
``make model``                              both Murphi models and 13 model
                                            tests pass
==========================================  ==================================

The bench figures are the committed RTL's own: 99.959 Mtag/s, decision
latency 2.96 cycles, restart 709.9 ns, 99.983 Mtag/s during a histogram dump.
The Murphi models finished with 51,712 and 924,357 states. The bench,
coverage and mutant runs took the committed testbench. The same bench with
the equal-timestamp test that is being added passes that test (99.888 Mtag/s)
and fails the restart run, which fails in the same way on the committed RTL.

One mutant survives in the new code: ``skid_lowest`` stuck at 0 in the
``earliest`` select, which lets a link's array head stand in for an earlier
second queue entry. The other link's head can then be issued ahead of that
entry only if the first link's own head is not eligible, and that needs the
other link to hold a tag earlier than its own head, after a forced release
or a tag below its horizon. No bench run reaches that state yet. A case that
forces link A's head out during a burst while link B's queue holds two tags
on either side of it would catch the mutant.

Not run: placement and the clock tree on the new RTL, so there is no placed
slack yet, and no gate-level simulation.
