#!/usr/bin/env python3
"""Bench runs replayed on the final netlist with the layout's delays (Icarus).

The testbench does not compile in Icarus, and the netlist with delays does not
build in Verilator, so a run is made in two steps. 'record' runs the bench on the
netlist without delays in Verilator and writes its pins (pin_recorder.sv). 'replay'
carries the SDF onto the netlist (sdf_netlist.py), drives the recorded inputs in
Icarus and compares every decision and SPI sample with the record. The record
passed the bench's checks, so a replay without a mismatch or a timing-check
violation passes them too.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_models import SRAM_DIR, SRAMS, build_bench, fail, run  # noqa: E402

here = os.path.dirname(os.path.abspath(__file__))
parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["record", "replay"])
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", required=True, help="standard-cell Liberty for the cell functions")
parser.add_argument("--work", required=True, help="scratch folder")
parser.add_argument("--run", action="append", default=[], help="record: NAME=PLUSARGS of one bench run")
parser.add_argument("--record", help="replay: the pin record")
parser.add_argument("--sdf", help="replay: the SDF")
parser.add_argument("--corner", choices=["slow", "fast"], help="replay: the SDF's corner")
parser.add_argument("--limit-us", type=int, default=0, help="replay: stop after this much simulated time")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--timeout", type=int, default=36000)
args = parser.parse_args()

work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)
started = time.time()

if args.mode == "record":
    binary = build_bench(args.netlist, args.liberty, work, args.threads, args.timeout, "record_tb",
                         extra=[os.path.join(here, "pin_recorder.sv")])
    misses = []
    for item in args.run:
        name, plusargs = item.split("=", 1)
        record = os.path.join(work, f"{name}.pins")
        result = subprocess.run([binary] + plusargs.split() + [f"+record_pins={record}", "+verilator+rand+reset+0"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        with open(os.path.join(work, f"{name}.log"), "w") as handle:
            handle.write(result.stdout)
        lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
        passed = result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS"
        samples = sum(1 for _ in open(record)) if os.path.isfile(record) else 0
        print(f"{'PASS' if passed else 'FAIL'}  record {name}: {plusargs}, {samples} lines")
        for line in lines:
            if line.startswith("FIGURE"):
                print(f"  {line}")
        if not passed or samples == 0:
            misses.append(name)
    print(f"sdf_replay record: {'FAIL' if misses else 'PASS'}, {time.time() - started:.0f} s")
    sys.exit(1 if misses else 0)

for name in ("record", "sdf", "corner"):
    if getattr(args, name) is None:
        fail(f"replay needs --{name}")
for path in [args.netlist, args.sdf, args.record, args.liberty]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# Netlist with delays and checkers
cells = os.path.join(work, "cells.v")
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"],
    os.path.join(work, "yosys.log"), 600)
annotate = subprocess.run([sys.executable, os.path.join(here, "sdf_netlist.py"), "--netlist", args.netlist,
                           "--sdf", args.sdf, "--corner", args.corner, "--rtl", "rtl", "--cells", cells,
                           "--extra-cells", os.path.join(here, "verilator_cells.v"), "--out", work],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
print(annotate.stdout.rstrip())
if annotate.returncode != 0:
    fail("the SDF did not annotate in full")
annotation = json.load(open(os.path.join(work, "annotation.json")))
expected = {"slow": "125", "fast": "-40"}[args.corner]
if not annotation["sdf_corner"].startswith(expected):
    fail(f"the SDF is at {annotation['sdf_corner']} C, not the {args.corner} corner")

# Replay
binary = os.path.join(work, "replay.vvp")
run(["iverilog", "-g2012", "-s", "replay_tb", "-o", binary, os.path.join(here, "replay_tb.v"),
     os.path.join(work, "netlist_sdf.v"), cells, os.path.join(here, "verilator_cells.v"),
     os.path.join(here, "physical_cells.v"), os.path.join(here, "timing_checks.sv")] +
    [os.path.join(SRAM_DIR, name) for name in SRAMS], os.path.join(work, "iverilog.log"), 1800)
replay_started = time.time()
command = ["vvp", "-n", binary, f"+record={os.path.abspath(args.record)}"]
if args.limit_us:
    command.append(f"+limit_us={args.limit_us}")
try:
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=args.timeout)
    log, status = result.stdout, result.returncode
except subprocess.TimeoutExpired as expired:
    log = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
    status = "time-out"
with open(os.path.join(work, "replay.log"), "w") as handle:
    handle.write(log)
seconds = time.time() - replay_started

misses = []
timing = [line for line in log.splitlines() if line.startswith("TIMING ")]
mismatches = [line for line in log.splitlines() if line.startswith("MISMATCH ")]
summary = re.search(r"^REPLAY ([\d.]+) ns: decision sets (\d+) of (\d+) recorded, (\d+) mismatched, largest shift "
                    r"(\d+) cycles; spi_miso samples (\d+) of (\d+), (\d+) mismatched", log, re.M)
for line in timing[:20] + mismatches[:10]:
    print(f"  {line}")
if status != 0:
    misses.append(f"the simulation ended with {status}")
if not summary:
    misses.append("no REPLAY summary line")
else:
    simulated_ns = float(summary.group(1))
    dec_seen, dec_count, dec_misses, shift = (int(x) for x in summary.group(2, 3, 4, 5))
    miso_seen, miso_count, miso_misses = (int(x) for x in summary.group(6, 7, 8))
    limited = "REPLAY stopped at the limit" in log
    print(f"replay {args.corner}: {simulated_ns / 1000.0:.1f} us simulated in {seconds:.0f} s "
          f"({seconds / max(simulated_ns / 1000.0, 1e-9):.1f} s per us){', stopped at the limit' if limited else ''}")
    print(f"  decision sets {dec_seen} of {dec_count}, {dec_misses} mismatched, largest shift {shift} cycles")
    print(f"  spi_miso samples {miso_seen} of {miso_count}, {miso_misses} mismatched")
    if dec_misses or miso_misses:
        misses.append(f"{dec_misses + miso_misses} samples differ from the record")
    if not limited and (dec_seen != dec_count or miso_seen != miso_count):
        misses.append("the replay did not reach every recorded sample")
    if miso_seen == 0 or (not limited and dec_count and not dec_seen):
        misses.append("no samples compared")
if timing:
    misses.append(f"{len(timing)} timing-check lines")
for miss in misses:
    print(f"FAIL  {miss}")
print(f"sdf_replay {args.corner}: {'FAIL' if misses else 'PASS'}, {time.time() - started:.0f} s in all")
sys.exit(1 if misses else 0)
