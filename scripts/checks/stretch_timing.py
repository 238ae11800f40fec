#!/usr/bin/env python3
"""Timing test of the decision clock wrapper on its own, with the cells' delays.

The wrapper ``decision_clock`` drives the dec_clk pad from an OR of the inverted
clock (input A) and a copy of it one delay cell later (input B). In a run without
delays both inputs are the same signal, so no zero-delay test can tell the OR's
inputs apart. This test synthesises the wrapper alone, writes an SDF of it at the
slow and the fast corner (OpenSTA, the Liberty of that corner, the output pad's
input as load), carries the SDF onto the netlist with sdf_netlist.py and runs it
in Icarus for eight cycles of 10 ns. It judges every cycle after the first:

* E comes through input A: dec_clk rises before the delayed copy does, so the
  rising edge that the controller samples on does not wait for the delay cell;
* the stretch, dec_clk's high time less the inverted clock's, is at least
  0.29 ns at the slow corner (the pad's input needs 4.66 ns of high phase, and
  the core_clk input pad leaves 4.37 ns: specification, Decision clock), at most
  0.93 ns there (beyond 5.3 ns at the pad's input the low phase becomes the short
  one), and more than 0.1 ns at the fast corner, where the pin has margin and
  the test only asks that the stretch is there.

The layout's own figures (wires, the tree's slope, the pad) are judged by the
pad waveform and decision window checks; this test judges the wrapper's logic in
time, and fails on the stretch gate's input A held at 0.
"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "ihp-sg13g2"))
LIBERTY = {
    "slow": os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    "fast": os.path.join(PLATFORM, "lib", "sg13g2_stdcell_fast_1p32V_m40C.lib"),
}
# The dec_clk output pad's c2p input (sg13g2_IOPadOut16mA, about 0.037 pF) and a
# short wire; the clock tree's slope into the wrapper.
LOAD_PF = 0.04
INPUT_SLEW_NS = 0.15
PERIOD_NS = 10.0
CYCLES = 8
LIMITS = {"slow": (0.29, 0.93), "fast": (0.1, None)}

TESTBENCH = """`timescale 1ns/1ps
module stretch_tb;
  reg clk = 1'b1;
  wire dec_clk;
  decision_clock dut (.clk(clk), .dec_clk(dec_clk));
  always #(%(half)s) clk = ~clk;
  always @(dut.inverted) $display("edge inverted %%0d %%0.4f", dut.inverted, $realtime);
  always @(dut.inverted_delayed) $display("edge delayed %%0d %%0.4f", dut.inverted_delayed, $realtime);
  always @(dec_clk) $display("edge dec_clk %%0d %%0.4f", dec_clk, $realtime);
  initial #(%(end)s) begin $display("stretch_tb done"); $finish; end
endmodule
"""

STA_SCRIPT = """read_liberty {liberty}
read_verilog {netlist}
link_design decision_clock
create_clock -name clk -period {period} [get_ports clk]
set_input_transition {slew} [get_ports clk]
set_load {load} [get_ports dec_clk]
write_sdf -divider . -digits 4 {sdf}
puts "stretch_timing: wrote {sdf}"
"""


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def run(command, log, timeout=600):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"missing tool {command[0]}")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not end within {timeout} s (log {log})")
    if result.returncode != 0:
        fail(f"{command[0]} stopped with status {result.returncode} (log {log})")


def edges(text):
    found = {}
    for name, value, time in re.findall(r"^edge (\w+) (\d) ([0-9.]+)$", text, re.M):
        found.setdefault(name, []).append((int(value), float(time)))
    return found


def rises(events, start):
    return [t for v, t in events if v == 1 and t >= start]


def falls(events, start):
    return [t for v, t in events if v == 0 and t >= start]


def judge(corner, text):
    """Returns a list of failures for one corner's run."""
    if "stretch_tb done" not in text:
        return ["the run did not reach its end"]
    found = edges(text)
    for name in ("inverted", "delayed", "dec_clk"):
        if name not in found:
            return [f"no edge of {name} in the run"]
    start = PERIOD_NS  # the first cycle settles the X start
    inv_r, inv_f = rises(found["inverted"], start), falls(found["inverted"], start)
    dly_r = rises(found["delayed"], start)
    out_r, out_f = rises(found["dec_clk"], start), falls(found["dec_clk"], start)
    low, high = LIMITS[corner]
    failures = []
    cycles = 0
    for t_inv in inv_r:
        t_inv_fall = next((t for t in inv_f if t > t_inv), None)
        t_dly = next((t for t in dly_r if t >= t_inv), None)
        t_out = next((t for t in out_r if t >= t_inv), None)
        t_out_fall = next((t for t in out_f if t_out is not None and t > t_out), None)
        if None in (t_inv_fall, t_dly, t_out, t_out_fall):
            continue
        cycles += 1
        lag = t_out - t_inv
        stretch = (t_out_fall - t_out) - (t_inv_fall - t_inv)
        print(f"stretch_timing {corner}: cycle at {t_inv:.3f} ns: E {lag:.3f} ns after the inverted clock, "
              f"delayed copy {t_dly - t_inv:.3f} ns after it, high {t_out_fall - t_out:.3f} ns, "
              f"stretch {stretch:.3f} ns")
        if t_out >= t_dly:
            failures.append(f"{corner}: E comes through input B at {t_out:.3f} ns, "
                            f"not before the delayed copy at {t_dly:.3f} ns")
        if stretch < low:
            failures.append(f"{corner}: stretch {stretch:.3f} ns under {low} ns at {t_inv:.3f} ns")
        if high is not None and stretch > high:
            failures.append(f"{corner}: stretch {stretch:.3f} ns over {high} ns at {t_inv:.3f} ns")
    if cycles < CYCLES - 3:
        failures.append(f"{corner}: only {cycles} whole cycles in the run")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", required=True, help="decision_clock.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    args = parser.parse_args()
    if not os.path.isfile(args.rtl):
        fail(f"missing {args.rtl}")
    os.makedirs(args.work, exist_ok=True)
    failures = []
    for corner in args.corners:
        liberty = LIBERTY[corner]
        if not os.path.isfile(liberty):
            fail(f"missing Liberty {liberty}")
        work = os.path.join(args.work, corner)
        os.makedirs(work, exist_ok=True)
        netlist = os.path.join(work, "decision_clock.v")
        run(["yosys", "-q", "-p",
             f"read_liberty -lib {liberty}; read_slang {os.path.abspath(args.rtl)}; "
             f"synth -top decision_clock -flatten; abc -liberty {liberty}; opt_clean; "
             f"write_verilog -noattr {netlist}"], os.path.join(work, "yosys.log"))
        cells = re.findall(r"^\s*(sg13g2_\w+)\s", open(netlist).read(), re.M)
        print(f"stretch_timing {corner}: cells {' '.join(sorted(cells))}")
        sdf = os.path.join(work, "decision_clock.sdf")
        script = os.path.join(work, "sdf.tcl")
        with open(script, "w") as handle:
            handle.write(STA_SCRIPT.format(liberty=liberty, netlist=netlist, period=PERIOD_NS,
                                           slew=INPUT_SLEW_NS, load=LOAD_PF, sdf=sdf))
        run(["sta", "-no_init", "-no_splash", "-exit", script], os.path.join(work, "sta.log"))
        if not os.path.isfile(sdf):
            fail(f"OpenSTA wrote no {sdf}")
        cell_models = os.path.join(work, "cells.v")
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cell_models}"],
            os.path.join(work, "cells.log"))
        annotated = os.path.join(work, "annotated")
        os.makedirs(annotated, exist_ok=True)
        run([sys.executable, os.path.join(HERE, "sdf_netlist.py"), "--netlist", netlist, "--sdf", sdf,
             "--corner", corner, "--rtl", os.path.dirname(os.path.abspath(args.rtl)), "--cells", cell_models,
             "--extra-cells", os.path.join(HERE, "verilator_cells.v"), "--out", annotated],
            os.path.join(work, "annotate.log"))
        annotated_netlist = os.path.join(annotated, "netlist_sdf.v")
        if "#(" not in open(annotated_netlist).read():
            fail(f"{corner}: the annotated netlist carries no delay")
        bench = os.path.join(work, "stretch_tb.v")
        with open(bench, "w") as handle:
            handle.write(TESTBENCH % {"half": PERIOD_NS / 2, "end": PERIOD_NS * CYCLES})
        binary = os.path.join(work, "stretch_tb.vvp")
        run(["iverilog", "-g2012", "-s", "stretch_tb", "-o", binary, bench, annotated_netlist],
            os.path.join(work, "iverilog.log"))
        log = os.path.join(work, "vvp.log")
        run(["vvp", "-n", binary], log)
        failures += judge(corner, open(log).read())
    for line in failures:
        print(f"FAIL  {line}")
    print(f"stretch_timing: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
