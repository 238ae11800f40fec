#!/usr/bin/env python3
"""No control output of a netlist is unknown after reset (Icarus, four-state)."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_models import cell_models, fail, run  # noqa: E402

OUTPUTS = ["dec_valid", "dec_clk", "spi_miso", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True, help="scratch folder")
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()

if not os.path.isfile(args.netlist):
    fail(f"no netlist {args.netlist}")
os.makedirs(args.work, exist_ok=True)
bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xprop_tb.sv")
binary = os.path.join(args.work, "xprop.vvp")

run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xprop_tb", "-o", binary, bench, args.netlist]
    + cell_models(args.work), os.path.join(args.work, "iverilog.log"), args.timeout)
log = run(["vvp", "-n", binary], os.path.join(args.work, "vvp.log"), args.timeout)

print(f"netlist {args.netlist}")
misses = 0
for name in OUTPUTS:
    found = re.search(rf"^output {re.escape(name)}\s+samples (\d+) unknown (\d+) first_unknown_ns (\S+) value (\S+)",
                      log, re.M)
    if not found:
        fail(f"no result for {name} in {args.work}/vvp.log")
    samples, unknown = int(found.group(1)), int(found.group(2))
    ok = samples > 0 and unknown == 0
    misses += not ok
    detail = f"{unknown} of {samples} samples unknown"
    if unknown:
        detail += f", first at {found.group(3)} ns"
    print(f"{'PASS' if ok else 'FAIL'}  {name:12s} {detail}, last value {found.group(4)}")

window = re.search(r"^checked .*$", log, re.M)
if not window:
    fail("the simulation did not reach its end")
print(window.group(0))
print("xprop_sim:", "FAIL" if misses else "PASS")
sys.exit(1 if misses else 0)
