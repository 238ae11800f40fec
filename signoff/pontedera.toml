# Pontedera-TTP sign-off configuration
include = "signoff/pontedera.limits.toml"
design = "design.json"

# The layout folder; -D layout=FOLDER judges another build of the same flow
[vars]
layout = "build/pontedera"

[files]
synth = "$layout/synth/1_2_yosys.v"
odb = "$layout/final.odb"
gds = "$layout/pontedera.gds"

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

# Modes
[[mode]]
name = "func"
sdc = "constraints/func.sdc"

[[mode]]
name = "shift"
sdc = "constraints/shift.sdc"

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

# Power activity from the sustained workload's measured window
[power]
workload = "test=workload,seed=1"
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"
