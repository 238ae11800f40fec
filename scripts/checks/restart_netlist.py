#!/usr/bin/env python3
"""The bench's restart run on a netlist, in Verilator with cells from Liberty."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_models import SRAM_DIR, SRAMS, build_bench, fail  # noqa: E402

here = os.path.dirname(os.path.abspath(__file__))
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True, help="scratch folder")
parser.add_argument("--liberty", required=True, help="standard-cell Liberty for the cell models")
parser.add_argument("--run", default="+test=restart +seed=1")
parser.add_argument("--figure", default="restart_ns")
parser.add_argument("--probe-run", default="+test=restart +seed=2 +probe=1",
                    help="the run that measures every restart with probe tags")
parser.add_argument("--probe-figure", default="restart_merged_ns",
                    help="the probe run's worst first merge, bounded at the pins")
parser.add_argument("--limit-ns", type=float, required=True)
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--timeout", type=int, default=7200)
args = parser.parse_args()

for path in [args.netlist, args.liberty] + [os.path.join(SRAM_DIR, name) for name in SRAMS]:
    if not os.path.isfile(path):
        fail(f"missing {path}")
os.makedirs(args.work, exist_ok=True)
work = os.path.abspath(args.work)

# Build
binary = build_bench(args.netlist, args.liberty, work, args.threads, args.timeout, "restart_tb")

# Runs
# Registers start at zero. Random starts are the sign-off gate simulation's part.
# From one, a reset held from time zero has no edge, so an asynchronously cleared
# register keeps its random value until its clock runs, and the bench sees it.
print(f"netlist {args.netlist}")


def bench_run(plusargs, figure_name, log_name):
    """Runs the bench once and returns the misses against the limit."""
    print(f"run {plusargs}")
    command = [binary] + plusargs.split() + ["+verilator+rand+reset+0"]
    log_path = os.path.join(work, log_name)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return [f"{plusargs}: the run timed out after {args.timeout} s"]
    log = result.stdout
    with open(log_path, "w") as handle:
        handle.write(log)

    # The simulator's own closing report (lines that start with "- ") follows the bench.
    lines = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines:
        if re.match(r"(ERROR|link \d stop|restart link|\d+ restarts|COVER|FIGURE)", line):
            print(f"  {line}")
    misses = []
    if result.returncode != 0:
        misses.append(f"the simulation exited with {result.returncode}")
    if not lines or lines[-1].strip() != "BENCH PASS":
        misses.append(f"last line is not BENCH PASS: {lines[-1] if lines else 'no output'}")
    if any("BENCH FAIL" in line or line.startswith("ERROR") or "%Error" in line for line in lines):
        misses.append("the log reports an error")
    figure = re.findall(rf"^FIGURE {re.escape(figure_name)} (\S+)", log, re.M)
    if not figure:
        misses.append(f"no FIGURE {figure_name}")
    else:
        value = float(figure[-1])
        if value > args.limit_ns:
            misses.append(f"{figure_name} {value:.1f} ns over the limit of {args.limit_ns:.1f} ns")
        print(f"{'PASS' if value <= args.limit_ns else 'FAIL'}  {figure_name} {value:.1f} ns (limit {args.limit_ns:.1f} ns)")
    print(f"log {log_path}")
    return [f"{plusargs}: {miss}" if not miss.startswith(figure_name) else miss for miss in misses]


# The first run keeps the release criteria. The probe run holds the first merge
# after every one of the 40 restarts to the limit, the idle starts included.
misses = bench_run(args.run, args.figure, "run.log")
misses += bench_run(args.probe_run, args.probe_figure, "probe.log")

for miss in misses:
    print(f"FAIL  {miss}")
print("restart_netlist:", "FAIL" if misses else "PASS")
sys.exit(1 if misses else 0)
