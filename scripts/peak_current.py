#!/usr/bin/env python3
"""Cycle-by-cycle supply current of the final netlist under the sustained workload.

The bench's workload run on the netlist (Verilator, cell models from Liberty, no
delays) dumps the chip's nets and every cell's pins for a window inside its
measured stretch (scripts/checks/dump_window.sv). The dump is cut at each rising
edge of core_clk, and OpenSTA's report_power, with the layout's parasitics at the
typical corner, reads each cycle's activity. The pads' power is counted on IOVDD
at 3.3 V and the rest on VDD at 1.2 V, as in runs/supply_currents.rst.

It fails when the run writes no dump, the dump has no core_clk, fewer cycles
than asked are found, a report cannot be read, more than 1% of the pins get no
activity from the dump, or the registers', gates' and clock buffers' power,
averaged over the cycles, lies more than 5% from that of the whole window read
at once.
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
UNANNOTATED_LIMIT = 0.01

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
parser.add_argument("--layout", default="the final netlist and layout",
                    help="words naming the layout in the table's heading")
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

    # Pins from the dump
    sta::redirect_string_begin
    report_activity_annotation
    set text [sta::redirect_string_end]
    if {{![regexp -line {{^vcd\\s+(\\d+)}} $text all annotated]
        || ![regexp -line {{^unannotated\\s+(\\d+)}} $text all unannotated]}} {{
        puts "UNREAD $file annotation"
        puts $text
        exit 1
    }}

    sta::redirect_string_begin
    report_power -digits 6
    set text [sta::redirect_string_end]
    set line "WINDOW $file $span $annotated $unannotated"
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

    # A dump without the cells' pins leaves the rest of the windows pointless.
    if {{$unannotated > {UNANNOTATED_LIMIT} * ($annotated + $unannotated)}} {{
        break
    }}
}}
""")
log = os.path.join(work, "power.log")
output = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), script], log,
             args.timeout)
GROUPS = ["sequential", "combinational", "clock", "macro", "pad", "total"]
rows = []
for line in output.splitlines():
    words = line.split()
    if words[:1] == ["WINDOW"] and len(words) == 5 + len(GROUPS):
        rows.append(dict(zip(["file", "span", "annotated", "unannotated"] + GROUPS,
                             words[1:2] + [float(word) for word in words[2:]])))

# Annotation
# OpenSTA takes a pin that the dump does not name from its gate's function and
# inputs' duties, and that guess is not linear in the duties, so a cycle and the
# whole window would guess differently.
for row in rows:
    pins = row["annotated"] + row["unannotated"]
    if row["unannotated"] > UNANNOTATED_LIMIT * pins:
        fail(f"{row['unannotated']:.0f} of {pins:.0f} pins get no activity from {row['file']}: "
             f"the dump must name every cell's pins")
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
# Switching power follows the toggles alone, so its mean over the cycles
# equals the whole window's. Internal power under a Liberty 'when' depends on
# the joint state of the cell's pins: a cycle reads it from that cycle's states
# and a long window from the product of average duties. This moves the
# registers' clock-pin power by a few percent and the SRAMs' by far more, so
# only the registers, gates and clock buffers are held to the window.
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
pins = whole_row["annotated"] + whole_row["unannotated"]
print(f"pins with activity from the dump: {whole_row['annotated']:.0f} of {pins:.0f}")


def mean(group):
    return sum(row[group] for row in cycle_rows) / len(cycle_rows)


def change(now, before):
    return f"{100 * (now - before) / before:+.1f}%"


for group in GROUPS[:5]:
    print(f"{group}: whole window {whole_row[group] * 1e3:.3f} mW, mean of the cycles {mean(group) * 1e3:.3f} mW "
          f"({change(mean(group), whole_row[group])})")
if spread > 0.05:
    fail(f"registers, gates and clock: the mean of the cycles lies {100 * spread:.1f}% from the whole window")

if args.output:
    with open(args.output, "w") as out:
        out.write(f"""Peak supply current
===================

Generated by ``scripts/peak_current.py`` on {args.layout} (commit
``{args.commit}``). The bench's ``test=workload,seed=1`` ran on the final netlist
in Verilator, with cell models from Liberty and no delays, and dumped the
chip's nets and every cell's pins for {len(cycles)} core_clk cycles from
{args.from_ns / 1000:.0f} us, inside the workload's measured stretch. OpenSTA's
``report_power`` read each cycle (after a rising edge up to the next) with the
layout's typical-corner parasitics and Liberty. Of the {pins:,.0f} pins,
{whole_row['annotated']:,.0f} took their activity from the dump; the others are the
bond cells' pad pins. The pads' power is counted on IOVDD at {IOVDD_V} V and the
rest on VDD at {VDD_V} V. Each figure is a cycle's average: current within a
cycle, at the clock edges, is higher, and this run gives no waveform of it.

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
the whole window it is {io_whole:.2f} mA. Without delays the run has no glitches,
so combinational switching is low by their share. The sign-off power run, over
the workload's whole measured stretch with its own activity annotation, gives
the averages in runs/supply_currents.rst.

Cycles against the whole window
-------------------------------

The registers', gates' and clock buffers' power averaged over the cycles must
lie within 5% of the same groups read from the whole window at once. In this
run they lie {100 * spread:.1f}% apart.

========================  ============  ==============  ==========
group (mW)                whole window  mean of cycles  difference
========================  ============  ==============  ==========
registers                 {whole_row['sequential'] * 1e3:12.2f}  {mean('sequential') * 1e3:14.2f}  {change(mean('sequential'), whole_row['sequential']):>10s}
gates                     {whole_row['combinational'] * 1e3:12.2f}  {mean('combinational') * 1e3:14.2f}  {change(mean('combinational'), whole_row['combinational']):>10s}
clock buffers and gates   {whole_row['clock'] * 1e3:12.2f}  {mean('clock') * 1e3:14.2f}  {change(mean('clock'), whole_row['clock']):>10s}
sum, held to 5%           {logic(whole_row) * 1e3:12.2f}  {mean_logic * 1e3:14.2f}  {change(mean_logic, logic(whole_row)):>10s}
SRAMs                     {whole_row['macro'] * 1e3:12.2f}  {mean('macro') * 1e3:14.2f}  {change(mean('macro'), whole_row['macro']):>10s}
pads                      {whole_row['pad'] * 1e3:12.2f}  {mean('pad') * 1e3:14.2f}  {change(mean('pad'), whole_row['pad']):>10s}
========================  ============  ==============  ==========

Switching power follows the toggles alone and is the same in both readings.
What differs is internal power under a Liberty ``when`` condition, which
OpenSTA weights by the condition's duty. Within one cycle every pin holds one
state, so a cycle reads that duty as it was. Over the whole window OpenSTA
multiplies the pins' average duties as if the pins were independent. A register
that holds its value has D equal to Q nearly all the time, yet with D and Q
each at a duty of 0.5 the window gives its two clock-pin states with D equal to
Q a duty of 0.25 each, where a cycle gives one of them 1.0. The registers'
cycle figures are therefore the closer ones. The SRAMs' Liberty conditions
their power on their enables in the same way, and their gap is of the same
kind, but it was not followed pin by pin.

Dump without the gates' pins
----------------------------

Verilator leaves names that begin with an underscore out of its trace, and
Yosys gives most gates and 330 registers such names. The dump of the release
1.1 ``make signoff`` (flow commit ``9bc3de7``) therefore named 46,686 of the
132,291 pins, and OpenSTA derived the other 85,605 from each gate's function
and its inputs' duties. That estimate is not linear in the duties, so a cycle,
whose duties are near 0 or 1, and the whole window estimated the same pins
differently. The split itself was exact: the toggles and high time of every
one of the 22,150 dumped bits summed over the 100 cycle files to the whole
window's. The bench is now built with ``--trace-underscore``, and the script
fails when more than 1% of the pins take no activity from the dump.

==================================  ================  ================
figure                              1.1, old dump     this run
==================================  ================  ================
pins with activity from the dump    46,686            {whole_row['annotated']:,.0f}
registers, window / cycles (mW)     14.44 / 15.44     {whole_row['sequential'] * 1e3:.2f} / {mean('sequential') * 1e3:.2f}
gates, window / cycles (mW)         10.29 / 11.48     {whole_row['combinational'] * 1e3:.2f} / {mean('combinational') * 1e3:.2f}
sum held to 5% (mW)                 32.57 / 34.76     {logic(whole_row) * 1e3:.2f} / {mean_logic * 1e3:.2f}
difference                          6.7%, failed      {100 * spread:.1f}%
whole window, VDD (mA)              36.14             {vdd_whole:.2f}
highest cycle, VDD (mA)             47.90             {vdd_peak:.2f}
==================================  ================  ================

On the whole window the old dump's gates read 10.29 mW, where their own
toggles give {whole_row['combinational'] * 1e3:.2f} mW, so the earlier tables' VDD figures were high by
about that difference.
""")
    print(f"wrote {args.output}")
print("peak_current: PASS")
