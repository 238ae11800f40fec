# Pontedera-TTP sign-off settings beside the limits: corners, macros, ports and scan

# Pad cells at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Kit SRAMs: link FIFOs, pixel maps, histogram banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Scan inputs are held still in func; the budget keeps every input constrained
# and lets the scan flops' SCD checks, which the timer keeps, meet a 10 ns cycle.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; functional simulation holds the test inputs low"

# Output pads into the board's 10 pF. The load lies above each pad's Liberty
# limit (0.66 pF for the 4 mA pads, 2.1 pF for the 16 mA pads at the slow
# corner), while the pads' delay tables reach 10 pF and more, so each is held
# to its tables' range.
[[timing.macro_pin]]
name = ["u_pad_dec_clk.u_cell/pad", "u_pad_dec_valid.u_cell/pad",
        "u_pad_dec_data_0.u_cell/pad", "u_pad_dec_data_1.u_cell/pad", "u_pad_dec_data_2.u_cell/pad",
        "u_pad_dec_data_3.u_cell/pad", "u_pad_dec_data_4.u_cell/pad", "u_pad_dec_data_5.u_cell/pad",
        "u_pad_dec_data_6.u_cell/pad", "u_pad_dec_data_7.u_cell/pad", "u_pad_spi_miso.u_cell/pad",
        "u_pad_scan_out_0.u_cell/pad", "u_pad_scan_out_1.u_cell/pad", "u_pad_scan_out_2.u_cell/pad",
        "u_pad_scan_out_3.u_cell/pad"]
reason = "the board's 10 pF is above the pad's Liberty limit but inside its delay tables"

# Power activity from the sustained workload's measured window
[power]
workload = "test=workload,seed=1"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"

# Structure and crossings
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "The scan stitch puts a lockup latch (sg13g2_dllrq_1) where a chain passes from one clock tree to the next."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_*_receiver.wr_ptr_gray", "u_core.u_link_*_fifo.rd_ptr_gray", "u_core.u_link_*_fifo.rd_ptr*[9]"]
reason = "The FIFO pointers cross in Gray code through bit_sync pairs, and the top bit may keep the binary pointer's name because the two are equal."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_*_receiver.received_gray", "u_core.u_link_*_receiver.dropped_gray", "u_core.u_link_*_receiver.received*[7]", "u_core.u_link_*_receiver.dropped*[7]"]
reason = "The received and dropped counts reach the link monitor in Gray code through bit_sync pairs, and the top bit may keep the binary count's name."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_*_receiver.activity"]
reason = "The activity divider toggles every second link edge and the monitor samples it through a bit_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_*_monitor.link_hold_n"]
gated_by = ["u_core.u_link_*_monitor.frame_clear"]
reason = "The hold level enters the link domain through the receiver's hold synchroniser, which the stop pulse also clears."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_*_receiver.u_hold_sync.out"]
reason = "The receiver's released level returns to the monitor through a bit_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_target.request_toggle", "u_core.u_registers.ack_toggle"]
reason = "The SPI request and acknowledge are toggles, each sampled through a bit_sync on the other side."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_target.request_address", "u_core.u_spi_target.request_data", "u_core.u_spi_target.request_write"]
reason = "The held request is stable from its toggle until the next frame, and the core takes it only under request_start from the request synchroniser."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_registers.response_data"]
to = ["u_core.u_spi_target.miso_shift"]
reason = "The response register is loaded before ack_toggle, and the MISO shift register takes it only once the synchronised acknowledge matches the request."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core.u_core_reset_sync.stage*", "u_core.u_link_*_reset_sync.stage*"]
modes = ["func"]
reason = "The chip reset asserts asynchronously and is released into the core and each link domain by its own reset_sync."

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_core.u_spi_target.*"]
modes = ["func"]
reason = "The chip reset clears the SPI target directly, with no synchroniser, because SCLK runs only during an access and an access cut by a chip reset is dropped."

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "In shift the reset bypass takes core_rst_n straight to every asynchronous reset pin, where it is timed as an input on core_clk."

[[crossing]]
scheme = "other"
from = ["u_core.u_link_*_monitor.frame_clear"]
reason = "The stop pulse asserts and releases the receiver's stop flags with no synchroniser, which is safe because it ends within 250 ns of the link clock stopping and a front end keeps its clock stopped for at least 1 us."
