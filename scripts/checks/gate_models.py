"""Kit simulation models for the gate-level checks, as run-time copies under build/."""

import os
import re
import subprocess
import sys

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
PRIMITIVES = os.path.join(PDK, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
PADS = os.path.join(PDK, "sg13g2_io", "verilog", "sg13g2_io.v")
SRAM_DIR = os.path.join(PDK, "sg13g2_sram", "verilog")
SRAMS = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# Flip-flop and latch outputs get 100 ps. With every cell at zero delay, a register
# behind a deeper clock tree would otherwise see its neighbour's new Q in the same
# time step and lose a bit. Clock gates keep zero delay, since they are the tree.
Q_DELAY = "#0.1"


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def cell_models(work):
    """Writes the cell models with delayed register outputs and returns the file list."""
    for path in [CELLS, PRIMITIVES, PADS] + [os.path.join(SRAM_DIR, name) for name in SRAMS]:
        if not os.path.isfile(path):
            fail(f"missing kit model {path}")
    text = open(CELLS).read()
    modules = re.split(r"(?m)^(?=module )", text)
    delayed = 0
    for index, module in enumerate(modules):
        name = re.match(r"module (\w+)", module)
        if not name or "gcp" in name.group(1) or not re.search(r"ihp_(dff|latch)", module):
            continue
        modules[index], count = re.subn(r"(?m)^(\s*)buf \((Q|Q_N), ", rf"\1buf {Q_DELAY} (\2, ", module)
        if count == 0:
            fail(f"no output buffer found in the model of {name.group(1)}")
        delayed += 1
    if delayed < 10:
        fail(f"only {delayed} register models found in {CELLS}")
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, "sg13g2_stdcell_qdelay.v")
    with open(copy, "w") as handle:
        handle.write("".join(modules))
    bond_pad = os.path.join(os.path.dirname(os.path.abspath(__file__)), "physical_cells.v")
    return [PRIMITIVES, copy, PADS, bond_pad] + [os.path.join(SRAM_DIR, name) for name in SRAMS]


def run(command, log, timeout):
    """Runs a tool, keeps its output in log, and fails on a crash or a time-out."""
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


def build_bench(netlist, liberty, work, threads, timeout, program, extra=(), trace=False):
    """Builds the testbench around a netlist in Verilator, with cell models from Liberty.

    Yosys writes a model for every Liberty cell with a function; the clock gates have
    none there, so they and the pads come from verilator_cells.v. Returns the binary.
    """
    here = os.path.dirname(os.path.abspath(__file__))
    cells = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        os.path.join(work, "yosys.log"), 600)
    # OPT_FAST=-O1 keeps the build to a few minutes. At -Os the bench's own class alone
    # compiles for over half an hour.
    bench = ["tb/pontedera_tb.sv"] + list(extra)
    sources = [netlist, cells, os.path.join(here, "verilator_cells.v"), os.path.join(here, "physical_cells.v")] + \
        [os.path.join(SRAM_DIR, name) for name in SRAMS]
    objects = os.path.join(work, "obj")
    # Verilator leaves names that begin with an underscore out of its trace, and Yosys
    # gives most gates such names. Without them a dump names only a third of the pins.
    tracing = ["--trace", "--trace-underscore"] if trace else []
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
         "-DFUNCTIONAL", "-Itb", "--top-module", "pontedera_tb", "--x-assign", "unique", "--x-initial", "unique",
         "-j", str(threads), "-Mdir", objects, "-o", program,
         "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0"] + tracing + bench + sources,
        os.path.join(work, "verilator.log"), timeout)
    return os.path.join(objects, program)
