#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a stitched netlist (Icarus)."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_models import SRAM_DIR, SRAMS, cell_models, fail, run  # noqa: E402
from netlist import Netlist  # noqa: E402

CHAINS = 4
EXTRA_CYCLES = 200

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--work", required=True, help="scratch folder")
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--sdf", help="shift with this SDF's delays and timing checks (sdf_netlist.py)")
parser.add_argument("--corner", choices=["slow", "fast"], help="the SDF's corner")
parser.add_argument("--liberty", help="standard-cell Liberty for the cell functions, with --sdf")
args = parser.parse_args()

if not os.path.isfile(args.netlist):
    fail(f"no netlist {args.netlist}")
design = Netlist(args.netlist)


def pad_net(port, pin):
    pad = design.pad_for_port(port)
    if pad is None:
        fail(f"no pad on port {port}")
    return design.pins[pad].get(pin)


def trace_back(net, passing, what):
    """Follows a net back through buffers and inverters; returns the driver, its pin and the inversion."""
    inverted = False
    for _ in range(200):
        driver, net = design.source(net)
        if driver is None:
            return None, None, inverted, net
        inst, pin = driver
        cell = design.cells[inst]
        if re.match(r"sg13g2_(buf|dlygate)", cell):
            net = design.pins[inst]["A"]
        elif cell.startswith("sg13g2_inv"):
            inverted = not inverted
            net = design.pins[inst]["A"]
        elif cell in passing:
            net = design.pins[inst][passing[cell]]
        else:
            return inst, pin, inverted, net
    fail(f"{what}: no end after 200 cells")


# Clock edge of each scan flop in shift mode
# test_mode = 1 puts core_clk on every clock mux (A1), and scan_en opens the gates.
clock_cells = {"sg13g2_mux2_1": "A1", "sg13g2_mux2_2": "A1", "sg13g2_slgcp_1": "CLK", "sg13g2_lgcp_1": "CLK"}
core_clock = pad_net("core_clk", "p2c")
scan_enable = pad_net("scan_en", "p2c")
edges = {}


def flop_edge(inst):
    driver, pin, inverted, net = trace_back(design.pins[inst]["CLK"], clock_cells, f"clock of {inst}")
    if driver is None or pin != "p2c" or design.pins[driver]["p2c"] != core_clock:
        fail(f"the clock of {inst} does not come from the core_clk pad in shift mode ({driver})")
    return "fall" if inverted else "rise"


# Chains, traced from each scan_out pad back to its scan_in pad
misses = []
chains = []
on_chain = set()
for chain in range(CHAINS):
    start = pad_net(f"scan_in[{chain}]", "p2c")
    net = pad_net(f"scan_out[{chain}]", "c2p")
    stages = []
    inverted = False
    while True:
        # The chain's end passes the scan_out gate on its A pin (test_mode on B).
        driver, pin, flip, net = trace_back(net, {"sg13g2_and2_1": "A"}, f"chain {chain}")
        inverted ^= flip
        if net == start:
            break
        if driver is None:
            fail(f"chain {chain}: the trace ends on {net}, which has no driver")
        cell = design.cells[driver]
        if cell.startswith("sg13g2_sdf"):
            if driver in on_chain:
                fail(f"chain {chain}: {driver} is reached twice")
            _, _, enable_inverted, enable_net = trace_back(design.pins[driver]["SCE"], {}, driver)
            if enable_net != scan_enable or enable_inverted:
                misses.append(f"chain {chain}: SCE of {driver} is not on scan_en")
            stages.append((driver, flop_edge(driver)))
            on_chain.add(driver)
            net = design.pins[driver]["SCD"]
        elif cell.startswith("sg13g2_dl"):
            stages.append((driver, "latch"))
            net = design.pins[driver]["D"]
        else:
            fail(f"chain {chain}: unexpected {cell} {driver} on the chain")
    stages.reverse()
    chains.append((stages, inverted))

# Latency in half periods
# The tester drives scan_in a quarter period after a rising edge and strobes
# scan_out 5 ns before the next one. A rising flop captures at the
# next rising edge, a falling one at the next falling edge, and a lockup latch
# passes data while its clock is low and adds nothing here.
latencies = []
for chain, (stages, inverted) in enumerate(chains):
    time = 0.5
    for _, edge in stages:
        if edge == "rise":
            time = 2 * (math.floor(time / 2) + 1)
        elif edge == "fall":
            time = 2 * math.floor((time + 1) / 2) + 1
    latency = math.ceil((time - 1.75) / 2)
    latencies.append(latency)
    flops = sum(1 for _, edge in stages if edge != "latch")
    falls = sum(1 for _, edge in stages if edge == "fall")
    latches = sum(1 for _, edge in stages if edge == "latch")
    print(f"chain {chain}  scan_in[{chain}] -> scan_out[{chain}]  {flops} flops ({falls} on the falling edge), "
          f"{latches} lockup latches, {'inverting, ' if inverted else ''}latency {latency} cycles")

# Spare flops are on no chain, with every input tied.
spare_flops = {inst for inst, cell in design.cells.items() if cell.startswith("sg13g2_sdf") and inst.startswith("spare_")}
scan_flops = {inst for inst, cell in design.cells.items() if cell.startswith("sg13g2_sdf")} - spare_flops
plain_flops = [inst for inst, cell in design.cells.items() if re.match(r"sg13g2_dfr", cell)]
unchained = scan_flops - on_chain
print(f"scan flops {len(scan_flops)}, on the chains {len(on_chain)}, flops without scan {len(plain_flops)}, "
      f"spare flops {len(spare_flops)}, on the chains {len(spare_flops & on_chain)}")
if spare_flops & on_chain:
    misses.append(f"spare flops on a chain, such as {sorted(spare_flops & on_chain)[:3]}")
lengths = [sum(1 for _, edge in stages if edge != "latch") for stages, _ in chains]
print(f"chain lengths {lengths}, {max(lengths)} shift cycles a pattern")
if unchained:
    misses.append(f"{len(unchained)} scan flops on no chain, such as {sorted(unchained)[:3]}")
if plain_flops:
    misses.append(f"{len(plain_flops)} flops without scan, such as {sorted(plain_flops)[:3]}")

# Shift
os.makedirs(args.work, exist_ok=True)
cycles = max(latencies) + EXTRA_CYCLES
here = os.path.dirname(os.path.abspath(__file__))
bench = os.path.join(here, "scan_shift_tb.sv")
binary = os.path.join(args.work, "scan_shift.vvp")
if args.sdf:
    # The netlist with the layout's delays and the timing checkers
    if not args.corner or not args.liberty:
        fail("--sdf needs --corner and --liberty")
    cells = os.path.join(args.work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"],
        os.path.join(args.work, "yosys.log"), 600)
    annotation = run([sys.executable, os.path.join(here, "sdf_netlist.py"), "--netlist", args.netlist, "--sdf", args.sdf,
                      "--corner", args.corner, "--rtl", "rtl", "--cells", cells,
                      "--extra-cells", os.path.join(here, "verilator_cells.v"), "--out", args.work],
                     os.path.join(args.work, "annotation.log"), 600)
    print("\n".join(line for line in annotation.splitlines() if line.startswith("annotation ")))
    models = [os.path.join(args.work, "netlist_sdf.v"), cells, os.path.join(here, "verilator_cells.v"),
              os.path.join(here, "physical_cells.v"), os.path.join(here, "timing_checks.sv")] + \
        [os.path.join(SRAM_DIR, name) for name in SRAMS]
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary, bench] + models,
        os.path.join(args.work, "iverilog.log"), args.timeout)
else:
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", binary, bench, args.netlist]
        + cell_models(args.work), os.path.join(args.work, "iverilog.log"), args.timeout)
log = run(["vvp", "-n", binary, f"+cycles={cycles}", "+seed=5"], os.path.join(args.work, "vvp.log"), args.timeout)

samples = {}
for cycle, scan_in, scan_out in re.findall(r"^cycle (\d+) in (\S+) out (\S+)", log, re.M):
    samples[int(cycle)] = (scan_in[::-1], scan_out[::-1])
if len(samples) != cycles or "shift done" not in log:
    fail(f"the simulation gave {len(samples)} of {cycles} cycles")
for chain, (stages, inverted) in enumerate(chains):
    latency = latencies[chain]
    wrong = []
    for cycle in range(latency, cycles):
        expected = samples[cycle - latency][0][chain]
        if inverted:
            expected = {"0": "1", "1": "0"}.get(expected, expected)
        if samples[cycle][1][chain] != expected:
            wrong.append(cycle)
    compared = cycles - latency
    print(f"{'PASS' if not wrong else 'FAIL'}  chain {chain}  {compared - len(wrong)} of {compared} bits "
          f"matched{', first miss at cycle ' + str(wrong[0]) if wrong else ''}")
    if wrong:
        misses.append(f"chain {chain}: {len(wrong)} mismatches")

timing = [line for line in log.splitlines() if line.startswith("TIMING ")]
for line in timing[:20]:
    print(f"  {line}")
if timing:
    misses.append(f"{len(timing)} timing-check lines")
for miss in misses:
    print(f"FAIL  {miss}")
print("scan_shift_sim:", "FAIL" if misses else "PASS")
sys.exit(1 if misses else 0)
