#!/usr/bin/env python3
"""Testbench runs on the final netlist with the layout's delays (Verilator, SDF carried by sdf_netlist.py)."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_models import SRAM_DIR, SRAMS, fail, run  # noqa: E402

here = os.path.dirname(os.path.abspath(__file__))
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--sdf", required=True)
parser.add_argument("--corner", required=True, choices=["slow", "fast"])
parser.add_argument("--liberty", required=True, help="standard-cell Liberty of the corner, for the cell functions")
parser.add_argument("--work", required=True, help="scratch folder")
parser.add_argument("--bench", default="tb/pontedera_tb.sv", help="testbench top file")
parser.add_argument("--top", default="pontedera_tb")
parser.add_argument("--run", action="append", required=True, help="plusargs of one run, as NAME=PLUSARGS")
parser.add_argument("--limit", action="append", default=[], help="FIGURE NAME=LIMIT that a run must not exceed")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=14400)
args = parser.parse_args()

for path in [args.netlist, args.sdf, args.liberty, args.bench] + [os.path.join(SRAM_DIR, name) for name in SRAMS]:
    if not os.path.isfile(path):
        fail(f"missing {path}")
work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)
started = time.time()

# Annotated copies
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
if annotation["corner"] != args.corner:
    fail("annotation corner mismatch")
expected = {"slow": "125", "fast": "-40"}[args.corner]
if not annotation["sdf_corner"].startswith(expected):
    fail(f"the SDF is at {annotation['sdf_corner']} C, not the {args.corner} corner")

# Build
objects = os.path.join(work, "obj")
sources = [args.bench, os.path.join(work, "netlist_sdf.v"), cells, os.path.join(here, "verilator_cells.v"),
           os.path.join(here, "physical_cells.v"), os.path.join(here, "timing_checks.sv")] + \
    [os.path.join(SRAM_DIR, name) for name in SRAMS]
build_started = time.time()
run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
     "-DFUNCTIONAL", "-Itb", "--top-module", args.top, "--x-assign", "unique", "--x-initial", "unique",
     "-j", str(args.threads), "-Mdir", objects, "-o", "sdf_bench",
     "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0"] + sources,
    os.path.join(work, "verilator.log"), args.timeout)
print(f"build {time.time() - build_started:.0f} s")

# Runs
limits = {}
for item in args.limit:
    name, value = item.split("=", 1)
    limits[name] = float(value)
misses = []
for item in args.run:
    name, plusargs = item.split("=", 1)
    log_path = os.path.join(work, f"{name}.log")
    run_started = time.time()
    try:
        result = subprocess.run([os.path.join(objects, "sdf_bench")] + plusargs.split() + ["+verilator+rand+reset+0"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        log = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        log = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        status = "time-out"
    with open(log_path, "w") as handle:
        handle.write(log)
    seconds = time.time() - run_started
    lines = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")]
    timing = [line for line in lines if line.startswith("TIMING ")]
    simulated = re.search(r"\$finish at (\S+)", log)
    print(f"run {name}: {plusargs}, {seconds:.0f} s, simulated {simulated.group(1) if simulated else 'unknown'}")
    for line in lines:
        if re.match(r"(ERROR|FIGURE|\d+ restarts measured|restart )", line):
            print(f"  {line}")
    for line in timing[:20]:
        print(f"  {line}")
    run_misses = []
    if status != 0:
        run_misses.append(f"the simulation ended with {status}")
    if not lines or lines[-1].strip() != "BENCH PASS":
        run_misses.append(f"last line is not BENCH PASS: {lines[-1] if lines else 'no output'}")
    if any("BENCH FAIL" in line or line.startswith("ERROR") or "%Error" in line for line in lines):
        run_misses.append("the log reports an error")
    if timing:
        run_misses.append(f"{len(timing)} timing-check lines")
    for figure, limit in limits.items():
        values = re.findall(rf"^FIGURE {re.escape(figure)} (\S+)", log, re.M)
        if values and float(values[-1]) > limit:
            run_misses.append(f"FIGURE {figure} {values[-1]} over {limit}")
    for miss in run_misses:
        print(f"FAIL  {name}: {miss}")
    print(f"{'PASS' if not run_misses else 'FAIL'}  {name} ({args.corner})")
    misses += run_misses

print(f"sdf_sim {args.corner}: {'FAIL' if misses else 'PASS'}, {time.time() - started:.0f} s in all")
sys.exit(1 if misses else 0)
