#!/usr/bin/env python3
"""Enable activity of every clock gate in the bench's workload run, written to runs/clock_gates.rst."""

import argparse
import json
import os
import re
import subprocess
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--models", default="build/signoff-bench/bench/models.sv",
                    help="cell and macro models from a sign-off bench run")
parser.add_argument("--work", default="build/clock_gates")
parser.add_argument("--output", default="runs/clock_gates.rst")
parser.add_argument("--netlist", help="synthesized netlist whose flops are counted behind each gate")
parser.add_argument("--commit", default="")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


# Gates: instance under u_core, module, bank, flops in the RTL
GATES = [
    ("u_registers.u_access_gate", "register_file", "access capture", 49),
    ("u_registers.u_config_gate", "register_file", "configuration", 106),
    ("u_registers.u_threshold_gate", "register_file", "thresholds", 256),
]
for index in range(10):
    GATES.append((f"u_registers.counter[{index}].u_gate", "register_file", f"counter {index}", 32))
GATES.append(("u_registers.u_response_gate", "register_file", "response", 32))
GATES.append(("u_sorter.u_shot_gate", "coincidence_sorter", "shot start, end and length", 72))
for bank in range(2):
    for group in range(8):
        GATES.append((f"u_sorter.count_group[{group}].u_gate_{bank}", "coincidence_sorter",
                      f"counts_{bank} sites {8 * group} to {8 * group + 7}", 32))
for link in "ab":
    for index in range(11):
        GATES.append((f"u_link_{link}_reorder.g_entry[{index}].u_entry_gate", "reorder_buffer",
                      f"link {link.upper()} entry {index}", 31))
    for slot in range(2):
        GATES.append((f"u_link_{link}_reorder.queue_slot[{slot}].u_slot_gate", "reorder_buffer",
                      f"link {link.upper()} queue slot {slot}", 32))
    GATES.append((f"u_link_{link}_reorder.u_marker_gate", "reorder_buffer", f"link {link.upper()} marker time", 24))
GATES += [
    ("u_accumulator.u_decision_gate", "accumulator", "decision bits", 64),
    ("u_accumulator.u_answer_gate", "accumulator", "histogram answer", 32),
    ("u_decision_port.u_pending_gate", "decision_port", "pending words", 56),
]


def monitor(path):
    """Writes the module bound into the bench that counts the enables over the window."""
    lines = [
        "// Clock gate enable counts for scripts/clock_gates.py (generated)",
        "module gate_activity;",
        "  real from_ns;",
        "  real to_ns;",
        "  longint cycles;",
        f"  longint high [{len(GATES)}];",
        f"  logic [{len(GATES) - 1}:0] enable;",
        "",
    ]
    for index, (instance, _, _, _) in enumerate(GATES):
        lines.append(f"  assign enable[{index}] = pontedera_tb.dut.u_core.{instance}.enable;")
    lines += [
        "",
        "  initial begin",
        "    cycles = 0;",
        "    foreach (high[i]) high[i] = 0;",
        "    if (!$value$plusargs(\"window_from_ns=%f\", from_ns)) from_ns = 1.0e12;",
        "    if (!$value$plusargs(\"window_to_ns=%f\", to_ns)) to_ns = 0.0;",
        "  end",
        "",
        "  // Enables settle after the rising edge, so they are read at the falling one",
        "  always @(negedge pontedera_tb.core_clk) begin",
        "    if ($realtime >= from_ns && $realtime < to_ns) begin",
        "      cycles++;",
        "      foreach (high[i]) high[i] += longint'(enable[i]);",
        "    end",
        "  end",
        "",
        "  final begin",
        "    $display(\"GATE CYCLES %0d\", cycles);",
        "    foreach (high[i]) $display(\"GATE %0d %0d\", i, high[i]);",
        "  end",
        "endmodule",
        "",
        "bind pontedera_tb gate_activity u_gate_activity();",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def run(command, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {args.timeout} s, see {log}")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


def netlist_flops(path):
    """Flops behind each gate in a flat synthesized netlist, by the gate's output net."""
    text = open(path).read()
    cells = re.findall(r"(?ms)^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text)
    gated = {}
    for cell, name, pins in cells:
        if cell.startswith("sg13g2_slgcp"):
            net = re.search(r"\.GCLK\(([^)]*)\)", pins)
            gated[net.group(1).strip()] = name.lstrip("\\")
    counts = {}
    for cell, name, pins in cells:
        if re.match(r"sg13g2_s?df", cell):
            clock = re.search(r"\.CLK\(([^)]*)\)", pins)
            if clock and clock.group(1).strip() in gated:
                gate = gated[clock.group(1).strip()]
                counts[gate] = counts.get(gate, 0) + 1
    return counts


# Flop counts, from the netlist where one is given
flops = {}
if args.netlist:
    counts = netlist_flops(args.netlist)
    for instance, _, _, rtl_flops in GATES:
        found = [count for name, count in counts.items() if name.endswith(f"{instance}.u_cell")]
        if not found:
            fail(f"no gate {instance} in {args.netlist}")
        flops[instance] = found[0]
    if len(counts) != len(GATES):
        fail(f"{len(counts)} gates drive flops in {args.netlist}, the table has {len(GATES)}")

# Harness build, the bench's own Verilator options
os.makedirs(args.work, exist_ok=True)
work = os.path.abspath(args.work)
if not os.path.isfile(args.models):
    fail(f"no models at {args.models}; run the sign-off bench first")
with open("design.json") as handle:
    design = json.load(handle)
monitor_file = os.path.join(work, "gate_activity.sv")
monitor(monitor_file)
binary = os.path.join(work, "obj", "harness")
run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
     "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
     "--x-initial", "unique", "--x-assign", "unique", "--top-module", design["bench"]["top"],
     "-Itb", "-Irtl", "-j", str(args.threads), "--Mdir", os.path.join(work, "obj"), "-o", "harness",
     os.path.abspath(args.models)] + design["files"] + design["bench"]["files"] + [monitor_file],
    os.path.join(work, "build.log"))

# First run finds the measured window, the second counts inside it
plusargs = ["+verilator+seed+1", "+test=workload", "+seed=1", "+period_ns=10"]
first = run([binary] + plusargs, os.path.join(work, "window.log"))
start = re.search(r"FIGURE measure_start_ns (\S+)", first)
end = re.search(r"FIGURE measure_end_ns (\S+)", first)
if not start or not end or "BENCH PASS" not in first:
    fail("the workload run gave no measured window or did not pass")
start_ns = float(start.group(1))
end_ns = float(end.group(1))
second = run([binary] + plusargs + [f"+window_from_ns={start_ns}", f"+window_to_ns={end_ns}"],
             os.path.join(work, "count.log"))
if "BENCH PASS" not in second:
    fail("the counting run did not pass")
cycles = re.search(r"GATE CYCLES (\d+)", second)
high = {int(index): int(count) for index, count in re.findall(r"GATE (\d+) (\d+)", second)}
if not cycles or int(cycles.group(1)) < 1000 or len(high) != len(GATES):
    fail("the counting run gave too few cycles or not every gate")
cycles = int(cycles.group(1))

# Table
rows = []
total_flops = 0
weighted = 0.0
for index, (instance, module, bank, rtl_flops) in enumerate(GATES):
    count = flops.get(instance, rtl_flops)
    activity = 100.0 * high[index] / cycles
    total_flops += count
    weighted += count * activity / 100.0
    rows.append((f"``{instance}``", module, bank, f"{count}", f"{activity:.2f}"))
header = ("gate instance", "module", "bank", "flops", "enable %")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(5)]
rule = "  ".join("=" * width for width in widths)


def line(row):
    return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()


source = f"the synthesized netlist ({args.netlist})" if args.netlist else "the RTL's register widths"
made = "scripts/clock_gates.py"
if args.commit:
    made += f" at {args.commit}"
summary = (f"Every clock gate of the core, with the flops behind it and the share of core cycles in which its "
           f"enable is high during the workload run (test=workload, seed=1) between measure_start_ns "
           f"({start_ns:.0f} ns) and measure_end_ns ({end_ns:.0f} ns), {cycles} core cycles. The figures come "
           f"from {made}, which runs the locked bench on the RTL under Verilator with a counter bound beside it "
           f"and reads each enable at the falling edge. The flop counts come from {source}. This file is "
           f"written by that script.")
closing = (f"The {len(GATES)} gates clock {total_flops} flops, which on this run take {weighted:.0f} clock edges "
           f"per cycle between them, {100.0 * weighted / total_flops:.1f}% of what the free clock would give them.")
text = ["Clock gates", "===========", ""] + textwrap.wrap(summary, 100) + ["", rule, line(header), rule] + \
    [line(row) for row in rows] + [rule, ""] + textwrap.wrap(closing, 100) + [""]
with open(args.output, "w") as handle:
    handle.write("\n".join(text))
print(f"PASS  {len(GATES)} gates over {cycles} cycles written to {args.output}")
