#!/usr/bin/env python3
"""Bench runs on the final netlist with the layout's delays (Icarus replay, bench judge).

The testbench does not compile in Icarus, and the netlist with delays does not
build in Verilator, so a run is made in three steps.

'record' runs the bench on the netlist without delays in Verilator and writes its
pins (pin_recorder.sv): every input change, every output sample and change.

'replay' carries the SDF onto the netlist (sdf_netlist.py), drives the recorded
inputs in Icarus with the timing checkers, and writes every change of the
chip's outputs. Its samples are compared with the record and the differences
are reported.

'judge' (run by 'replay' at the end of a whole replay) builds the same bench in
Verilator with chip_playback.sv in place of the chip, which plays the replay's
output changes back at their times, and runs it with the record's plusargs.
The bench's own checks then judge the answers of the netlist with delays. That
stands only if the bench drove the same inputs as the record, since those are
what the replay applied, so the inputs of the judging run are compared with the
record's, change by change. A control run plays the same outputs with spi_miso
inverted over the last tenth of the run, and must fail.

A replay cut short by --limit-us cannot be judged by the bench, so there the
verdict is the comparison with the record.

Record and judge build the bench from --bench-dir. A restart run with probes
must show exactly 20 restarts per stopped link, each back in service within
1 us by the bound that its first probe set gives at the pins, in the record
and again in the judgement, so a bench that ignores +restart_link fails
instead of stopping both links. The record also builds the judging bench, once, and the
replays take it with --judge-bench instead of building it after the
simulation.
"""

import argparse
import atexit
import hashlib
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
parser.add_argument("mode", choices=["record", "replay", "judge"])
parser.add_argument("--netlist", help="record and replay: the final netlist")
parser.add_argument("--liberty", help="record and replay: standard-cell Liberty for the cell functions")
parser.add_argument("--work", required=True, help="scratch folder")
parser.add_argument("--run", action="append", default=[], help="record: NAME=PLUSARGS of one bench run")
parser.add_argument("--bench-dir", default="tb", help="record and judge: the testbench folder")
parser.add_argument("--reuse", action="store_true",
                    help="record: keep a passed record made from the same netlist, bench, tools and runs")
parser.add_argument("--record", help="replay: the pin record")
parser.add_argument("--sdf", help="replay: the SDF")
parser.add_argument("--corner", choices=["slow", "fast"], help="replay: the SDF's corner")
parser.add_argument("--outputs", help="judge: the replay's output changes (default: the record's own)")
parser.add_argument("--judge-bench", help="replay and judge: the judging bench that the record built "
                    "(default: build it here)")
parser.add_argument("--limit-us", type=int, default=0, help="replay: stop after this much simulated time")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--timeout", type=int, default=36000)
args = parser.parse_args()


RESTART_LIMIT_NS = 1000.0
RESTARTS_PER_LINK = 20


def restart_verdict(plusargs, lines):
    """Restart runs with probes: the restarts per link and the worst, against the run's plusargs.

    Returns a summary line, or None for another run, and a list of misses.
    """
    words = dict(word[1:].split("=", 1) for word in plusargs if word.startswith("+") and "=" in word)
    if words.get("test") != "restart" or words.get("probe", "0") == "0":
        return None, []
    only = words.get("restart_link")
    if only is None:
        expected = {"A": RESTARTS_PER_LINK, "B": RESTARTS_PER_LINK}
    elif only in ("0", "1"):
        expected = {"A": RESTARTS_PER_LINK if only == "0" else 0, "B": RESTARTS_PER_LINK if only == "1" else 0}
    else:
        return None, [f"+restart_link={only} names no link"]
    found = {"A": [], "B": []}
    for line in lines:
        match = re.match(r"restart link ([AB]) stop \d+ \w+: first probe set .* back in service by \+([\d.]+) ns", line)
        if match:
            found[match.group(1)].append(float(match.group(2)))
    services = found["A"] + found["B"]
    measured = re.search(r"^(\d+) restarts measured$", "\n".join(lines), re.M)
    misses = []
    for link in "AB":
        if len(found[link]) != expected[link]:
            misses.append(f"{len(found[link])} restarts of link {link}, expected {expected[link]}")
    if not measured or int(measured.group(1)) != sum(expected.values()):
        misses.append(f"the bench measured {measured.group(1) if measured else 'no'} restarts, "
                      f"expected {sum(expected.values())}")
    over = sum(1 for x in services if x > RESTART_LIMIT_NS)
    if over:
        misses.append(f"{over} restarts back in service later than {RESTART_LIMIT_NS:.0f} ns")
    summary = (f"{len(found['A'])} restarts of link A and {len(found['B'])} of link B, back in service within "
               f"{max(services) if services else 0.0:.1f} ns, {over} over 1 us")
    return summary, misses


def build_record_bench(netlist, liberty, work, threads, timeout):
    """The bench from --bench-dir around the netlist, as gate_models.build_bench builds it from tb/."""
    cells = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        os.path.join(work, "yosys.log"), 600)
    sources = [netlist, cells, os.path.join(here, "verilator_cells.v"), os.path.join(here, "physical_cells.v")] + \
        [os.path.join(SRAM_DIR, name) for name in SRAMS]
    objects = os.path.join(work, "obj")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
         "-DFUNCTIONAL", f"-I{args.bench_dir}", "--top-module", "pontedera_tb", "--x-assign", "unique",
         "--x-initial", "unique", "-j", str(threads), "-Mdir", objects, "-o", "record_tb",
         "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", os.path.join(args.bench_dir, "pontedera_tb.sv"),
         os.path.join(here, "pin_recorder.sv")] + sources,
        os.path.join(work, "verilator.log"), timeout)
    return os.path.join(objects, "record_tb")


def record_key():
    """Content hash of everything a record depends on."""
    digest = hashlib.sha256()
    bench = sorted(os.path.join(args.bench_dir, name) for name in os.listdir(args.bench_dir))
    files = [args.netlist, args.liberty, os.path.abspath(__file__), os.path.join(here, "pin_recorder.sv"),
             os.path.join(here, "chip_playback.sv"), os.path.join(here, "verilator_cells.v"),
             os.path.join(here, "physical_cells.v")] + \
        [os.path.join(SRAM_DIR, name) for name in SRAMS] + [path for path in bench if os.path.isfile(path)]
    for path in files:
        digest.update(os.path.basename(path).encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    digest.update("\n".join(args.run).encode())
    return digest.hexdigest()


def input_changes(path):
    """The inputs of a pin record: the last value at each time, repeats left out."""
    changes = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith("I "):
                continue
            _, stamp, value = line.split()
            stamp, value = int(stamp), int(value, 16)
            if changes and changes[-1][0] == stamp:
                changes.pop()
            if not changes or changes[-1][1] != value:
                changes.append((stamp, value))
    return changes


def write_playback(outputs, path, invert_miso_from=None):
    """Output changes as TIME_PS HEX lines; an unknown level plays as 0.

    Returns the number of changes and of those with an unknown bit.
    """
    count = unknown = 0
    inverted = False
    last = 0
    with open(outputs) as source, open(path, "w") as target:
        for line in source:
            if not line.startswith("O "):
                continue
            _, stamp, bits = line.split()
            stamp = int(stamp)
            if len(bits) == 15:
                if re.search("[xXzZ]", bits):
                    unknown += 1
                value = int(re.sub("[xXzZ]", "0", bits), 2)
            else:
                value = int(bits, 16)
            if invert_miso_from is not None and stamp >= invert_miso_from:
                if not inverted:
                    target.write(f"{invert_miso_from} {last ^ 0x10:04x}\n")
                    inverted = True
                value ^= 0x10
            target.write(f"{stamp} {value:04x}\n")
            last = value
            count += 1
    return count, unknown


def judge_build_command(work, threads):
    """Verilator command for the bench with chip_playback.sv in place of the chip."""
    return ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
            "-DFUNCTIONAL", f"-I{args.bench_dir}", "--top-module", "pontedera_tb", "--x-assign", "unique",
            "--x-initial", "unique", "-j", str(threads), "-Mdir", os.path.join(work, "judge_obj"), "-o", "judge_tb",
            "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", os.path.join(args.bench_dir, "pontedera_tb.sv"),
            os.path.join(here, "pin_recorder.sv"), os.path.join(here, "chip_playback.sv")]


def judge(record, outputs, work, threads, timeout):
    """Runs the bench on the replay's outputs. Returns a list of misses."""
    args_file = re.sub(r"\.pins$", ".args", record)
    if not os.path.isfile(args_file):
        return [f"missing {args_file} (the record's plusargs)"]
    plusargs = open(args_file).read().split()
    if args.judge_bench:
        binary = os.path.abspath(args.judge_bench)
        if not os.access(binary, os.X_OK):
            return [f"no judging bench {binary}"]
    else:
        run(judge_build_command(work, threads), os.path.join(work, "judge_verilator.log"), timeout)
        binary = os.path.join(work, "judge_obj", "judge_tb")
    recorded = input_changes(record)
    if not recorded:
        return [f"no inputs in {record}"]
    misses = []
    for name, invert in (("judge", None), ("control", recorded[-1][0] * 9 // 10)):
        playback = os.path.join(work, f"{name}.playback")
        count, unknown = write_playback(outputs, playback, invert)
        pins = os.path.join(work, f"{name}.pins")
        try:
            result = subprocess.run([binary] + plusargs + [f"+playback={playback}", f"+record_pins={pins}",
                                                           "+verilator+rand+reset+0"],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
            log, status = result.stdout, result.returncode
        except subprocess.TimeoutExpired:
            log, status = "", "time-out"
        with open(os.path.join(work, f"{name}.log"), "w") as handle:
            handle.write(log)
        lines = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")]
        passed = status == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"
        errors = [line for line in lines if line.startswith("ERROR")]
        driven = input_changes(pins) if os.path.isfile(pins) else []
        first = next((i for i, (a, b) in enumerate(zip(recorded, driven)) if a != b), None)
        same = first is None and len(driven) == len(recorded)
        print(f"replay {name}: {' '.join(plusargs)} on {count} output changes ({unknown} with an unknown bit)"
              f"{'' if invert is None else f', spi_miso inverted from {invert / 1e6:.1f} us'}: "
              f"{'BENCH PASS' if passed else 'bench fail'}, {len(errors)} errors, exit {status}")
        if not same:
            where = recorded[first][0] if first is not None else min(len(driven), len(recorded))
            print(f"  inputs differ from the record: {len(driven)} changes driven, {len(recorded)} recorded, "
                  f"first difference at {where if first is None else f'{where / 1000.0:.3f} ns'}")
        if invert is None:
            summary, restart_misses = restart_verdict(plusargs, lines)
            if summary:
                print(f"  {summary} (judge.log lists each)")
            misses += restart_misses
            for line in lines:
                if line.startswith(("FIGURE", "ERROR")):
                    print(f"  {line}")
            if not passed:
                misses.append("the bench failed on the replay's outputs")
            if not same:
                misses.append("the judging run drove other inputs than the record")
        else:
            for line in errors[:3]:
                print(f"  {line}")
            if passed:
                misses.append("the control with spi_miso inverted passed the bench")
    return misses


work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)
started = time.time()

if args.mode != "judge" and (not args.netlist or not args.liberty):
    fail(f"{args.mode} needs --netlist and --liberty")

if args.mode == "record":
    if not os.path.isfile(os.path.join(args.bench_dir, "pontedera_tb.sv")):
        fail(f"no testbench in {args.bench_dir}")
    for path in [args.netlist, args.liberty]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    key = record_key()
    summary_file = os.path.join(work, "record.json")
    if args.reuse and os.path.isfile(summary_file):
        kept = json.load(open(summary_file))
        names = [item.split("=", 1)[0] for item in args.run]
        if kept.get("key") == key and kept.get("passed") and \
                os.access(os.path.join(work, "judge_obj", "judge_tb"), os.X_OK) and \
                all(os.path.isfile(os.path.join(work, f"{name}.pins")) for name in names):
            for line in kept["lines"]:
                print(line)
            print(f"sdf_replay record: PASS, the record of {kept['made']} is kept (same netlist, bench, tools and runs)")
            sys.exit(0)
    if os.path.isfile(summary_file):
        os.remove(summary_file)

    # The judging bench does not depend on the netlist, so it is built here beside
    # the record's, once for every replay, instead of at the end of each
    judge_log = open(os.path.join(work, "judge_verilator.log"), "w")
    judge_build = subprocess.Popen(judge_build_command(work, args.threads), stdout=judge_log,
                                   stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    atexit.register(lambda: judge_build.poll() is None and judge_build.kill())
    binary = build_record_bench(args.netlist, args.liberty, work, args.threads, args.timeout)
    misses = []
    report = []
    for item in args.run:
        name, plusargs = item.split("=", 1)
        record = os.path.join(work, f"{name}.pins")
        with open(os.path.join(work, f"{name}.args"), "w") as handle:
            handle.write(plusargs + "\n")
        result = subprocess.run([binary] + plusargs.split() + [f"+record_pins={record}", "+verilator+rand+reset+0"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        with open(os.path.join(work, f"{name}.log"), "w") as handle:
            handle.write(result.stdout)
        lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
        passed = result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS"
        samples = sum(1 for _ in open(record)) if os.path.isfile(record) else 0
        summary, restart_misses = restart_verdict(plusargs.split(), lines)
        report.append(f"{'PASS' if passed and not restart_misses else 'FAIL'}  record {name}: {plusargs}, "
                      f"{samples} lines")
        report += [f"  {line}" for line in lines if line.startswith("FIGURE")]
        if summary:
            report.append(f"  {summary}")
        report += [f"  {miss}" for miss in restart_misses]
        if not passed or samples == 0 or restart_misses:
            misses.append(name)
    try:
        judge_status = judge_build.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        judge_status = "time-out"
    judge_log.close()
    judge_bench = os.path.join(work, "judge_obj", "judge_tb")
    if judge_status == 0 and os.access(judge_bench, os.X_OK):
        report.append(f"judging bench {judge_bench}")
    else:
        report.append(f"FAIL  the judging bench did not build ({judge_status}), see {judge_log.name}")
        misses.append("judging bench")
    for line in report:
        print(line)
    if not misses:
        with open(summary_file, "w") as handle:
            json.dump({"key": key, "passed": True, "made": time.strftime("%Y-%m-%d %H:%M"), "lines": report},
                      handle, indent=1)
    print(f"sdf_replay record: {'FAIL' if misses else 'PASS'}, {time.time() - started:.0f} s")
    sys.exit(1 if misses else 0)

if args.mode == "judge":
    if not args.record or not os.path.isfile(args.record):
        fail("judge needs --record")
    outputs = args.outputs or args.record
    if not os.path.isfile(outputs):
        fail(f"missing {outputs}")
    misses = judge(os.path.abspath(args.record), os.path.abspath(outputs), work, args.threads, args.timeout)
    for miss in misses:
        print(f"FAIL  {miss}")
    print(f"sdf_replay judge: {'FAIL' if misses else 'PASS'}, {time.time() - started:.0f} s")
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
outputs = os.path.join(work, "outputs.txt")
command = ["vvp", "-n", binary, f"+record={os.path.abspath(args.record)}", f"+outputs={outputs}"]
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
unknown_lines = [line for line in log.splitlines() if line.startswith("UNKNOWN ")]
unknown = re.search(r"^REPLAY unknown samples (\d+)", log, re.M)
summary = re.search(r"^REPLAY ([\d.]+) ns: decision sets (\d+) of (\d+) recorded, (\d+) mismatched, largest shift "
                    r"(\d+) cycles; spi_miso samples (\d+) of (\d+), (\d+) mismatched", log, re.M)
for line in timing[:20] + unknown_lines[:10] + mismatches[:10]:
    print(f"  {line}")
limited = "REPLAY stopped at the limit" in log
if status != 0:
    misses.append(f"the simulation ended with {status}")
if not summary or not unknown:
    misses.append("no REPLAY summary line")
else:
    simulated_ns = float(summary.group(1))
    dec_seen, dec_count, dec_misses, shift = (int(x) for x in summary.group(2, 3, 4, 5))
    miso_seen, miso_count, miso_misses = (int(x) for x in summary.group(6, 7, 8))
    print(f"replay {args.corner}: {simulated_ns / 1000.0:.1f} us simulated in {seconds:.0f} s "
          f"({seconds / max(simulated_ns / 1000.0, 1e-9):.1f} s per us){', stopped at the limit' if limited else ''}")
    print(f"  against the record: decision sets {dec_seen} of {dec_count}, {dec_misses} differ, largest shift "
          f"{shift} cycles; spi_miso samples {miso_seen} of {miso_count}, {miso_misses} differ")
    if int(unknown.group(1)):
        misses.append(f"{unknown.group(1)} samples at an unknown level")
    if limited:
        # A part of a run: the bench cannot judge it, so the record does
        if dec_misses or miso_misses:
            misses.append(f"{dec_misses + miso_misses} samples differ from the record")
        if miso_seen == 0:
            misses.append("no samples compared")
    elif not os.path.isfile(outputs):
        misses.append("no output changes written")
    else:
        if dec_seen == 0 or miso_seen == 0:
            misses.append("no samples seen")
        misses += judge(os.path.abspath(args.record), outputs, work, args.threads, args.timeout)
if timing:
    misses.append(f"{len(timing)} timing-check lines")
for miss in misses:
    print(f"FAIL  {miss}")
print(f"sdf_replay {args.corner}: {'FAIL' if misses else 'PASS'}, {time.time() - started:.0f} s in all")
sys.exit(1 if misses else 0)
