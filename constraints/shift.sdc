# Scan shift mode of pontedera_chip
#
# What this file expects of the netlist:
#   every port behind its pad cell, with the names of the pad ring
#   clock_mux cells (sg13g2_mux2_2) pass core_clk to the link and SPI registers
#     while test_mode is 1
#   reset_sync and spi_target take every asynchronous reset from core_rst_n
#     while test_mode is 1
#   chains run from scan_in[i] to scan_out[i] once the flow has stitched them
#
# Read it again after clock tree synthesis with ::clock_tree_built set to 1, so
# that the clock is propagated.

# Mode

# Test clock and reset bypass on, so every domain runs on core_clk
set_case_analysis 1 [get_ports test_mode]

# Registers load from their scan inputs
set_case_analysis 1 [get_ports scan_en]

# Core clock
# The tester shifts at 25 MHz through the core_clk pad, which clocks every domain.

create_clock -name core_clk -period 40.0 [get_ports core_clk]

# Decision clock
# dec_clk still forwards core_clk inverted during shift. Nothing is timed
# against it here, but its port is then a clock and not an untimed output.
create_generated_clock -name dec_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports dec_clk]

# The stretch gate's B input comes from a delay cell and only ends the high
# phase. The rising edge E, which every dec_clk check uses, is made by input
# A, so B is not timed. Timed through B, E would read a delay cell late.
set_disable_timing -from B -to X [get_cells u_core.u_decision_clock.u_stretch]

# Clock tree

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# Tester inputs
# The reset is timed here like any input, because the bypass takes it straight
# to every asynchronously reset register.

set tester_inputs [get_ports {core_rst_n scan_in[*] link_a_frame link_a_data[*] link_b_frame link_b_data[*] spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max 16.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs

# Tester outputs
# spi_miso changes on the falling edge even here, so the tester strobes it 16 ns
# after that edge and not after the rising one.

set tester_outputs [get_ports {scan_out[*] dec_valid dec_data[*]}]
set_output_delay -clock core_clk -max 16.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

set_output_delay -clock core_clk -clock_fall -max 16.0 [get_ports spi_miso]
set_output_delay -clock core_clk -clock_fall -min 0.0 [get_ports spi_miso]
