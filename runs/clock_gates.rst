Clock gates
===========

Every clock gate of the core, with the flops behind it and the share of core cycles in which its
enable is high during the workload run (test=workload, seed=1) between measure_start_ns (403993 ns)
and measure_end_ns (467573 ns), 6358 core cycles. The figures come from scripts/clock_gates.py at
7b15a81, which runs the locked bench on the RTL under Verilator with a counter bound beside it and
reads each enable at the falling edge. The flop counts come from the synthesized netlist
(build/pontedera/synth/1_2_yosys.v). This file is written by that script.

==============================================  ==================  ==========================  =====  ========
gate instance                                   module              bank                        flops  enable %
==============================================  ==================  ==========================  =====  ========
``u_registers.u_access_gate``                   register_file       access capture              49     0.05
``u_registers.u_config_gate``                   register_file       configuration               106    0.00
``u_registers.u_threshold_gate``                register_file       thresholds                  256    0.00
``u_registers.counter[0].u_gate``               register_file       counter 0                   32     50.00
``u_registers.counter[1].u_gate``               register_file       counter 1                   32     49.98
``u_registers.counter[2].u_gate``               register_file       counter 2                   32     0.00
``u_registers.counter[3].u_gate``               register_file       counter 3                   32     0.00
``u_registers.counter[4].u_gate``               register_file       counter 4                   32     49.98
``u_registers.counter[5].u_gate``               register_file       counter 5                   32     49.98
``u_registers.counter[6].u_gate``               register_file       counter 6                   32     0.00
``u_registers.counter[7].u_gate``               register_file       counter 7                   32     0.00
``u_registers.counter[8].u_gate``               register_file       counter 8                   32     0.99
``u_registers.counter[9].u_gate``               register_file       counter 9                   32     0.00
``u_registers.u_response_gate``                 register_file       response                    32     0.05
``u_sorter.u_shot_gate``                        coincidence_sorter  shot start, end and length  72     0.99
``u_sorter.count_group[0].u_gate_0``            coincidence_sorter  counts_0 sites 0 to 7       32     8.89
``u_sorter.count_group[1].u_gate_0``            coincidence_sorter  counts_0 sites 8 to 15      32     1.97
``u_sorter.count_group[2].u_gate_0``            coincidence_sorter  counts_0 sites 16 to 23     32     10.03
``u_sorter.count_group[3].u_gate_0``            coincidence_sorter  counts_0 sites 24 to 31     32     9.15
``u_sorter.count_group[4].u_gate_0``            coincidence_sorter  counts_0 sites 32 to 39     32     10.05
``u_sorter.count_group[5].u_gate_0``            coincidence_sorter  counts_0 sites 40 to 47     32     8.34
``u_sorter.count_group[6].u_gate_0``            coincidence_sorter  counts_0 sites 48 to 55     32     0.50
``u_sorter.count_group[7].u_gate_0``            coincidence_sorter  counts_0 sites 56 to 63     32     4.34
``u_sorter.count_group[0].u_gate_1``            coincidence_sorter  counts_1 sites 0 to 7       32     8.26
``u_sorter.count_group[1].u_gate_1``            coincidence_sorter  counts_1 sites 8 to 15      32     2.14
``u_sorter.count_group[2].u_gate_1``            coincidence_sorter  counts_1 sites 16 to 23     32     8.87
``u_sorter.count_group[3].u_gate_1``            coincidence_sorter  counts_1 sites 24 to 31     32     9.23
``u_sorter.count_group[4].u_gate_1``            coincidence_sorter  counts_1 sites 32 to 39     32     9.75
``u_sorter.count_group[5].u_gate_1``            coincidence_sorter  counts_1 sites 40 to 47     32     8.65
``u_sorter.count_group[6].u_gate_1``            coincidence_sorter  counts_1 sites 48 to 55     32     0.49
``u_sorter.count_group[7].u_gate_1``            coincidence_sorter  counts_1 sites 56 to 63     32     5.25
``u_link_a_reorder.g_entry[0].u_entry_gate``    reorder_buffer      link A entry 0              31     49.98
``u_link_a_reorder.g_entry[1].u_entry_gate``    reorder_buffer      link A entry 1              31     50.00
``u_link_a_reorder.g_entry[2].u_entry_gate``    reorder_buffer      link A entry 2              31     49.98
``u_link_a_reorder.g_entry[3].u_entry_gate``    reorder_buffer      link A entry 3              31     50.19
``u_link_a_reorder.g_entry[4].u_entry_gate``    reorder_buffer      link A entry 4              31     50.83
``u_link_a_reorder.g_entry[5].u_entry_gate``    reorder_buffer      link A entry 5              31     51.95
``u_link_a_reorder.g_entry[6].u_entry_gate``    reorder_buffer      link A entry 6              31     54.25
``u_link_a_reorder.g_entry[7].u_entry_gate``    reorder_buffer      link A entry 7              31     51.18
``u_link_a_reorder.g_entry[8].u_entry_gate``    reorder_buffer      link A entry 8              31     51.18
``u_link_a_reorder.g_entry[9].u_entry_gate``    reorder_buffer      link A entry 9              31     51.18
``u_link_a_reorder.g_entry[10].u_entry_gate``   reorder_buffer      link A entry 10             31     51.18
``u_link_a_reorder.queue_slot[0].u_slot_gate``  reorder_buffer      link A queue slot 0         32     25.06
``u_link_a_reorder.queue_slot[1].u_slot_gate``  reorder_buffer      link A queue slot 1         32     25.06
``u_link_a_reorder.u_marker_gate``              reorder_buffer      link A marker time          24     0.99
``u_link_b_reorder.g_entry[0].u_entry_gate``    reorder_buffer      link B entry 0              31     49.98
``u_link_b_reorder.g_entry[1].u_entry_gate``    reorder_buffer      link B entry 1              31     49.97
``u_link_b_reorder.g_entry[2].u_entry_gate``    reorder_buffer      link B entry 2              31     50.06
``u_link_b_reorder.g_entry[3].u_entry_gate``    reorder_buffer      link B entry 3              31     50.27
``u_link_b_reorder.g_entry[4].u_entry_gate``    reorder_buffer      link B entry 4              31     50.09
``u_link_b_reorder.g_entry[5].u_entry_gate``    reorder_buffer      link B entry 5              31     50.08
``u_link_b_reorder.g_entry[6].u_entry_gate``    reorder_buffer      link B entry 6              31     48.55
``u_link_b_reorder.g_entry[7].u_entry_gate``    reorder_buffer      link B entry 7              31     48.49
``u_link_b_reorder.g_entry[8].u_entry_gate``    reorder_buffer      link B entry 8              31     48.49
``u_link_b_reorder.g_entry[9].u_entry_gate``    reorder_buffer      link B entry 9              31     48.49
``u_link_b_reorder.g_entry[10].u_entry_gate``   reorder_buffer      link B entry 10             31     48.49
``u_link_b_reorder.queue_slot[0].u_slot_gate``  reorder_buffer      link B queue slot 0         32     25.21
``u_link_b_reorder.queue_slot[1].u_slot_gate``  reorder_buffer      link B queue slot 1         32     25.42
``u_link_b_reorder.u_marker_gate``              reorder_buffer      link B marker time          24     0.99
``u_accumulator.u_decision_gate``               accumulator         decision bits               64     0.99
``u_accumulator.u_answer_gate``                 accumulator         histogram answer            32     0.00
``u_decision_port.u_pending_gate``              decision_port       pending words               56     8.92
==============================================  ==================  ==========================  =====  ========

The 62 gates clock 2357 flops, which on this run take 480 clock edges per cycle between them, 20.4%
of what the free clock would give them.
