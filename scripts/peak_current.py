#!/usr/bin/env python3
"""Cycle-by-cycle supply current of the final netlist under the sustained workload.

The bench's workload run on the netlist (Verilator, cell models from Liberty, no
delays) dumps the chip's nets for a window inside its measured stretch
(scripts/checks/dump_window.sv). The dump is cut at each rising edge of core_clk,
and OpenSTA's report_power, with the layout's parasitics at the typical corner,
reads each cycle's activity. The pads' power is counted on IOVDD at 3.3 V and
the rest on VDD at 1.2 V, as in runs/supply_currents.rst.

It fails when the run writes no dump, the dump has no core_clk, fewer cycles
than asked are found, a report cannot be read, or the registers', gates' and
clock buffers' power, averaged over the cycles, lies more than 5% from that of
the whole window read at once.
"""

import argparse
import os
import re
import subprocess
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "checks"))
from gate_models import build_bench, fail, run  # noqa: E402

VDD_V = 1.2
IOVDD_V = 3.3
VDD_PADS = 7

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="final netlist (with --liberty; or give --vcd)")
parser.add_argument("--liberty", help="standard-cell Liberty for the cell models")
parser.add_argument("--vcd", help="a dump to read instead of running the bench")
parser.add_argument("--db", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--libs", required=True, help="Liberty files of the power corner, space separated")
parser.add_argument("--work", required=True)
parser.add_argument("--from-ns", type=float, default=440000.0,
                    help="start of the dump, inside the workload's measured stretch")
parser.add_argument("--cycles", type=int, default=100)
parser.add_argument("--output", help="reStructuredText table to write")
parser.add_argument("--commit", default="")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

os.makedirs(args.work, exist_ok=True)
work = os.path.abspath(args.work)

# Dump
if args.vcd:
    vcd = args.vcd
else:
    if not args.netlist or not args.liberty:
        fail("give --netlist and --liberty, or --vcd")
    binary = build_bench(args.netlist, args.liberty, work, args.threads, args.timeout, "peak_tb",
                         extra=[os.path.join(here, "checks", "dump_window.sv")], trace=True)
    vcd = os.path.join(work, "window.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    length = 10.0 * (args.cycles + 2)
    output = run([binary, "+test=workload", "+seed=1", "+verilator+rand+reset+0",
                  f"+dump_from_ns={args.from_ns}", f"+dump_ns={length}", f"+dump_file={vcd}"],
                 os.path.join(work, "run.log"), args.timeout)
    if "DUMP WINDOW" not in output or not os.path.isfile(vcd):
        fail(f"the workload run wrote no dump, see {os.path.join(work, 'run.log')}")


def split(vcd, cycles, folder):
    """Cuts the dump at core_clk's rising edges; returns the window files and times (ps)."""
    with open(vcd) as handle:
        text = handle.read()
    head, found, body = text.partition("$enddefinitions $end")
    if not found:
        fail(f"no end of definitions in {vcd}")
    head += found + "\n"
    scale = re.search(r"\$timescale\s+1\s*(ps|ns)\s+\$end", head)
    if not scale:
        fail(f"no timescale of 1 ps or 1 ns in {vcd}")
    per_ns = 1000 if scale.group(1) == "ps" else 1
    clock = None
    depth = 0
    for line in head.splitlines():
        words = line.split()
        if words[:1] == ["$scope"]:
            depth += 1
        elif words[:1] == ["$upscope"]:
            depth -= 1
        elif words[:1] == ["$var"] and depth == 2 and words[4] == "core_clk" and words[2] == "1":
            clock = words[3]
    if clock is None:
        fail(f"no core_clk in the chip's scope of {vcd}")
    values = {}
    changes = []
    time = None
    for line in body.splitlines():
        line = line.strip()
        if not line or line in ("$dumpvars", "$end", "$dumpon", "$dumpoff"):
            continue
        if line.startswith("#"):
            time = int(line[1:])
            continue
        if line[0] in "br":
            value, ident = line.split()
        else:
            value, ident = line[0], line[1:]
        changes.append((time, ident, line))
    edges = [t for (t, ident, line) in changes if ident == clock and line[0] == "1" and t != changes[0][0]]
    if len(edges) < cycles + 1:
        fail(f"{len(edges) - 1} whole core_clk cycles in {vcd}, {cycles} asked")
    edges = edges[:cycles + 1]
    files = []
    index = 0
    for number in range(cycles + 1):
        start = edges[0] if number == 0 else edges[number - 1]
        end = edges[-1] if number == 0 else edges[number]
        # number 0 is the whole stretch from the first edge to the last
        path = os.path.join(folder, f"cycle_{number:03d}.vcd")
        values = {}
        lines = []
        # A cycle holds the changes after its opening edge up to its closing
        # edge, which ends it with a real change: the reader takes a dump's
        # span from its changes, and a cycle cut before its closing edge read
        # 17% high on the mean.
        for (t, ident, line) in changes:
            if t is None or t <= start:
                values[ident] = line
            elif t <= end:
                lines.append((t, line))
            else:
                break
        with open(path, "w") as out:
            out.write(head)
            out.write(f"#{start}\n$dumpvars\n")
            out.write("\n".join(values.values()))
            out.write("\n$end\n")
            last = start
            for (t, line) in lines:
                if t != last:
                    out.write(f"#{t}\n")
                    last = t
                out.write(line + "\n")
        files.append((path, (end - start) / per_ns))
        index += 1
    return files


windows = split(vcd, args.cycles, work)

# Power of each window
script = os.path.join(work, "power.tcl")
with open(script, "w") as handle:
    handle.write(f"""# Generated by scripts/peak_current.py
foreach lib {{{args.libs}}} {{ read_liberty $lib }}
read_db {args.db}
read_spef {args.spef}
set ::clock_tree_built 1
read_sdc {args.sdc}
foreach {{file span}} {{{' '.join(f'{path} {span}' for path, span in windows)}}} {{
    read_vcd -scope pontedera_tb/dut $file
    sta::redirect_string_begin
    report_power -digits 6
    set text [sta::redirect_string_end]
    set line "WINDOW $file $span"
    foreach group {{Sequential Combinational Clock Macro Pad Total}} {{
        set pattern [string cat "^" $group {{\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)}}]
        if {{![regexp -line $pattern $text all value]}} {{
            puts "UNREAD $file $group"
            puts $text
            exit 1
        }}
        append line " $value"
    }}
    puts $line
}}
""")
log = os.path.join(work, "power.log")
output = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), script], log,
             args.timeout)
GROUPS = ["sequential", "combinational", "clock", "macro", "pad", "total"]
rows = []
for line in output.splitlines():
    words = line.split()
    if words[:1] == ["WINDOW"] and len(words) == 3 + len(GROUPS):
        rows.append(dict(zip(["span"] + GROUPS, map(float, words[2:]))))
if len(rows) != len(windows):
    fail(f"{len(rows)} power reports read for {len(windows)} windows, see {log}")


def logic(row):
    return row["sequential"] + row["combinational"] + row["clock"]


whole_row, cycle_rows = rows[0], rows[1:]
whole = (whole_row["span"], whole_row["total"], whole_row["pad"])
cycles = [(row["span"], row["total"], row["pad"]) for row in cycle_rows]
mean_total = sum(total for (span, total, pad) in cycles) / len(cycles)
mean_macro = sum(row["macro"] for row in cycle_rows) / len(cycle_rows)
mean_logic = sum(logic(row) for row in cycle_rows) / len(cycle_rows)
# Registers, gates and clock buffers draw in proportion to their toggles, so
# their mean over the cycles must equal the whole window's. The SRAMs' and
# pads' power depends on the joint state of their pins (Liberty 'when'), which
# a long window reads from average duties and a cycle from that cycle's states,
# so their cycles' mean may differ from the whole window's.
spread = abs(mean_logic - logic(whole_row)) / logic(whole_row)


def currents(total, pad):
    return (total - pad) / VDD_V * 1e3, pad / IOVDD_V * 1e3


peak_index = max(range(len(cycles)), key=lambda k: cycles[k][1] - cycles[k][2])
peak_io_index = max(range(len(cycles)), key=lambda k: cycles[k][2])
vdd_whole, io_whole = currents(whole[1], whole[2])
vdd_mean = sum(currents(t, p)[0] for (s, t, p) in cycles) / len(cycles)
vdd_peak, _ = currents(cycles[peak_index][1], cycles[peak_index][2])
_, io_peak = currents(cycles[peak_io_index][1], cycles[peak_io_index][2])
vdd_low = min(currents(t, p)[0] for (s, t, p) in cycles)
print(f"dump {vcd}: {len(cycles)} cycles from {args.from_ns:.0f} ns, {whole[0]:.1f} ns in all")
print(f"whole window {whole[1] * 1e3:.2f} mW (VDD {vdd_whole:.2f} mA, IOVDD {io_whole:.2f} mA)")
print(f"cycles: VDD {vdd_low:.2f} to {vdd_peak:.2f} mA (mean {vdd_mean:.2f}), IOVDD peak {io_peak:.2f} mA")
print(f"mean of the cycles {mean_total * 1e3:.2f} mW (SRAMs {mean_macro * 1e3:.2f} mW, whole window "
      f"{whole_row['macro'] * 1e3:.2f}); registers, gates and clock {mean_logic * 1e3:.2f} mW, "
      f"{100 * spread:.1f}% from the whole window's {logic(whole_row) * 1e3:.2f}")
if spread > 0.05:
    fail(f"registers, gates and clock: the mean of the cycles lies {100 * spread:.1f}% from the whole window")

if args.output:
    with open(args.output, "w") as out:
        out.write(f"""Peak supply current
===================

Generated by ``scripts/peak_current.py`` on the final netlist and layout
(commit ``{args.commit}``). The bench's ``test=workload,seed=1`` ran on the final
netlist in Verilator, with cell models from Liberty and no delays, and dumped
the chip's nets for {len(cycles)} core_clk cycles from {args.from_ns / 1000:.0f} us, inside the
workload's measured stretch. OpenSTA's ``report_power`` read each cycle
(after a rising edge up to the next) with the layout's typical-corner
parasitics and Liberty. The pads' power is counted on IOVDD at {IOVDD_V} V and the rest on VDD
at {VDD_V} V. Each figure is a cycle's average: current within a cycle, at the
clock edges, is higher, and this run gives no waveform of it. Activity comes
from the dump for the nets it names; OpenSTA propagates the rest.

==========================================  ==========  ==========
figure                                      power (mW)  VDD (mA)
==========================================  ==========  ==========
whole window, {whole[0]:.0f} ns                      {whole[1] * 1e3:10.2f}  {vdd_whole:10.2f}
mean of the cycles                          {mean_total * 1e3:10.2f}  {vdd_mean:10.2f}
lowest cycle                                            {vdd_low:10.2f}
highest cycle                               {cycles[peak_index][1] * 1e3:10.2f}  {vdd_peak:10.2f}
highest cycle, per VDD pad (over {VDD_PADS})                   {vdd_peak / VDD_PADS:10.2f}
==========================================  ==========  ==========

The power column is the whole chip's in that cycle or window; the highest
cycle is the one with the most VDD current. The highest cycle's IOVDD current
is {io_peak:.2f} mA (pads into their board loads and their internal power); over
the whole window it is {io_whole:.2f} mA.

Registers, gates and clock buffers read {mean_logic * 1e3:.2f} mW on the mean of the
cycles and {logic(whole_row) * 1e3:.2f} mW on the whole window, {100 * spread:.1f}% apart (the script
fails above 5%). The SRAMs read {mean_macro * 1e3:.2f} mW on the mean of the cycles and
{whole_row['macro'] * 1e3:.2f} mW on the whole window: their Liberty power depends on the joint
state of their pins, which a cycle reads from its own states and a long window
from average duties. Which reading is closer was not established; the cycle
figures are the higher, and the table gives them. Without delays the run has
no glitches, so combinational switching is low by their share. The sign-off
power run, over the workload's whole measured stretch with its own activity
annotation, gives the averages in runs/supply_currents.rst.
""")
    print(f"wrote {args.output}")
print("peak_current: PASS")
