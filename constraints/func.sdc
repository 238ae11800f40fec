# Functional mode of pontedera_chip
#
# What this file expects of the netlist:
#   every port behind its pad cell, with the names of the pad ring
#   link_a_clk, link_b_clk and spi_sclk reach their registers through clock_mux
#     cells (sg13g2_mux2_2) that pass the functional clock while test_mode is 0
#   reset_sync and spi_target pass the functional resets while test_mode is 0
#   dec_clk is core_clk inverted, with no register between the two pins, and
#     leaves through the stretch gate u_core.u_decision_clock.u_stretch
#   scan_out is driven by the last register of each chain through an AND with
#     test_mode, or tied low before the chains are stitched
#
# Read it again after clock tree synthesis with ::clock_tree_built set to 1, so
# that every clock is propagated.

# Mode

# Test clock and reset bypass off, so each domain runs on its own clock
set_case_analysis 0 [get_ports test_mode]

# Scan shift off, so registers capture their functional inputs
set_case_analysis 0 [get_ports scan_en]

# Clock muxes
# The constant select does not stop a clock at the other data input, because
# the mux arcs carry no condition in the Liberty. Disable the test clock input,
# or core_clk also clocks every link and SPI register.
set_disable_timing -from A1 -to X [get_cells -hier -filter "ref_name =~ sg13g2_mux2_*" *u_cell]

# Core clock

create_clock -name core_clk -period 10.0 [get_ports core_clk]

# Link clocks

create_clock -name link_a_clk -period 10.0 [get_ports link_a_clk]
create_clock -name link_b_clk -period 10.0 [get_ports link_b_clk]

# SPI clock

create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# Decision clock
# dec_clk is core_clk inverted and sent out beside the decision data, so the
# controller's capture edge is this generated clock at our pin.
create_generated_clock -name dec_clk -source [get_ports core_clk] -divide_by 1 -invert [get_ports dec_clk]

# The stretch gate's B input comes from a delay cell and only ends the high
# phase. The rising edge E, which every dec_clk check uses, is made by input
# A, so B is not timed. Timed through B, E would read a delay cell late.
set_disable_timing -from B -to X [get_cells u_core.u_decision_clock.u_stretch]

# Clock tree

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    # A session that read this file before the tree still holds the estimate below
    unset_clock_latency -source [get_clocks dec_clk]
} else {
    # Until the tree is built the forwarded clock is ideal at our pin, while its
    # data already sees the output pad into the board load. Give dec_clk the same
    # pad delay (sg13g2_IOPadOut16mA rising into 10 pF, slow corner).
    set_clock_latency -source 4.6 [get_clocks dec_clk]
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

# Link A and link B
# Data and frame change 0.5 to 5.0 ns after the forwarded rising edge at our pins
# and are captured on the next one.

set link_a_inputs [get_ports {link_a_frame link_a_data[*]}]
set_input_delay -clock link_a_clk -max 5.0 $link_a_inputs
set_input_delay -clock link_a_clk -min 0.5 $link_a_inputs

set link_b_inputs [get_ports {link_b_frame link_b_data[*]}]
set_input_delay -clock link_b_clk -max 5.0 $link_b_inputs
set_input_delay -clock link_b_clk -min 0.5 $link_b_inputs

# SPI, mode 0
# The host launches MOSI and CS_N on SCLK falling and they arrive within 16 ns.
# MISO is launched on SCLK falling and must be valid 15 ns later, which is 5 ns
# before the host's rising capture edge.

set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 16.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs

set_output_delay -clock spi_sclk -max 5.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Decision port
# Data must be valid from 4.0 ns before to 1.0 ns after the rising edge of
# dec_clk at the controller's pins.

set decision_outputs [get_ports {dec_valid dec_data[*]}]
set_output_delay -clock dec_clk -max 4.0 $decision_outputs
set_output_delay -clock dec_clk -min -1.0 $decision_outputs

# Chip reset
# core_rst_n is asynchronous and is released into each domain by its reset_sync.
# Bound its way to the synchroniser registers instead of timing it to an edge.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports core_rst_n]
# Removal against an asynchronous pin has no edge to be held to.
set_false_path -hold -from [get_ports core_rst_n]

# Crossings into core_clk
# Link and SPI signals enter core_clk only through two-register synchronisers,
# Gray-coded pointers and counts, or registers held under a synchronised toggle.
# The bound of one core period keeps the bits of a Gray word within one sample.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {link_a_clk link_b_clk spi_sclk}] -to [get_clocks core_clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks {link_a_clk link_b_clk spi_sclk}] -to [get_clocks core_clk]

# Crossings out of core_clk
# The same structure in the other direction: Gray read pointers, the link hold and
# frame clear into the link reset logic, and the SPI response under its toggle.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {link_a_clk link_b_clk spi_sclk}]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {link_a_clk link_b_clk spi_sclk}]

# Scan outputs
# The tester strobes scan_out only during shift, where it is timed at 40 ns.
# Here scan_out gets the tester's delays, and each pin is held at 0 by its
# gate with test_mode, so no path reaches it. scan_in is held still by the
# board in functional mode, but the timer still checks the scan flops' SCD
# pins against it, so it gets a short budget that a 10 ns cycle can meet.

set_input_delay -clock core_clk -max 2.0 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 16.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out[*]}]
