# Pontedera-TTP sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size about 31,000 cells; ceiling at twice that
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 10.0

# Clocks. Scan shift runs every domain from the core_clk pad at 25 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Ports in functional mode, at the pins
[[timing.port]]
name = ["link_a_data*", "link_a_frame", "link_b_data*", "link_b_frame"]
modes = ["func"]
input_ns = [0.5, 5.0]
against = "pin"

# SPI mode 0 at 25 MHz. MISO launches on SCLK falling and must be valid
# 15 ns later, which is 5 ns ahead of the host's rising-edge capture.
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 5.0]
against = "pin"

# Decision port: valid 4.0 ns before to 1.0 ns after the forwarded edge, into 10 pF
[[timing.port]]
name = ["dec_data*", "dec_valid", "dec_clk"]
modes = ["func"]
output_ns = [-1.0, 4.0]
load_ff = 10000
against = "pin"

# Tester timing in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Board drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Merged throughput of 100 Mtag/s, from the sustained workload run; the
# 0.1% covers the edges of the bench's measurement window
[[goal]]
figure = "bench_throughput_mtag_s"
min = 99.9

# First decision word at the pins within 5 core cycles of the window's end
[[goal]]
figure = "bench_decision_latency_cycles"
max = 5

# A restarted link back in service within 1 us
[[goal]]
figure = "bench_restart_ns"
max = 1000

# Outline. The core at 52% utilisation (cells and SRAMs over the core less the
# keep-out) fits inside the pad ring, so the ring sets the die: 22 pad slots a
# side of 80 um pads with fillers, the corners and the seal ring give a square
# of 2,450 um.
[[goal]]
figure = "die_area_um2"
max = 6002500
