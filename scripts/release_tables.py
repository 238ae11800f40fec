#!/usr/bin/env python3
"""Baseline tables of a release layout: power by role, clock cells, clock trees, core_clk sinks by unit or tap and delay cells."""

import argparse
import json
import math
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
LOAD_DESIGN = os.path.join(HERE, "checks", "load_design.tcl")

CLOCK_PORTS = ["core_clk", "link_a_clk", "link_b_clk", "spi_sclk"]
CLOCKS = CLOCK_PORTS + ["dec_clk"]
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]

SIGNOFF_GROUPS = [
    ("whole chip", "power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("pad", "pad_power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
]

# Release 1.0 has a tree builder's tree under the core_clk pad. From release
# 1.1 a trunk runs from the pad to one tap per sink group, and the tree builder
# grows the subtrees below the taps, so two roles come first.
ROLES = ["trunk", "taps", "tree", "balancing", "other network", "gates", "registers", "hold", "pads", "SRAMs", "rest"]
ROLE_LABELS = {
    "trunk": "core_clk trunk buffers (clock_trunk_*)",
    "taps": "taps, free roots and gate drivers (clock_tap_*, clock_root_*, clock_gates_*)",
    "tree": "core_clk tree buffers (clkbuf_*)",
    "other network": "other clock-network cells",
    "gates": "clock gates and clock muxes",
    "registers": "registers",
    "hold": "hold and delay cells",
    "pads": "pads",
    "SRAMs": "SRAMs",
    "rest": "rest",
}
BALANCING_NAMES = {"units": "clock_balance_*", "taps": "clock_delay_*"}
NETWORK_ROLES = ["trunk", "taps", "tree", "balancing", "other network", "gates"]
TAP_ROLES = {"trunk", "taps"}
# The tree of a later release may be built without them.
OPTIONAL_ROLES = {"balancing", "hold"}
NUMBERS = {4: "four", 5: "five", 6: "six"}

UNITS = [
    ("link A read side", lambda name: name.startswith("u_core.u_link_a_") and not name.startswith("u_core.u_link_a_reorder.")),
    ("link A reorder (u_link_a_reorder)", lambda name: name.startswith("u_core.u_link_a_reorder.")),
    ("link B read side", lambda name: name.startswith("u_core.u_link_b_") and not name.startswith("u_core.u_link_b_reorder.")),
    ("link B reorder (u_link_b_reorder)", lambda name: name.startswith("u_core.u_link_b_reorder.")),
    ("merge and sorter (u_merge, u_sorter)", lambda name: name.startswith(("u_core.u_merge.", "u_core.u_sorter."))),
    ("accumulator (u_accumulator)", lambda name: name.startswith("u_core.u_accumulator.")),
    ("register file (u_registers)", lambda name: name.startswith("u_core.u_registers.")),
    ("SPI and decision port", lambda name: name.startswith(("u_core.u_spi_target.", "u_core.u_decision_port."))),
    ("other", lambda name: True),
]

DELAY_CLASSES = [
    ("func hold at capture pins", "func"),
    ("func hold", "func"),
    ("shift hold", "shift"),
    ("reset leg", "shift"),
    ("SPI test leg", "shift"),
    ("SRAM input hold", "func"),
    ("dec_clk delay", "func"),
    ("other", "unknown"),
]
DELAY_COLUMNS = ["cells", "dlygate", "buffers", "one load: capture pin", "one load: delay cell",
                 "one load: other cell", "several loads", "reach an SRAM input"]
DELAY_NAME = re.compile(r"^(hold|shift_hold_|reset_delay_|dec_clk_delay|eco_\d+_(shift_hold|late_shift_hold|reset_leg|late_reset_leg|spi_test_leg)_)")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def clean(name):
    return name.replace("\\", "")


def is_register(master):
    return re.match(r"^sg13g2_(s?df|dl[lh])", master) is not None


def is_latch(master):
    return re.match(r"^sg13g2_dl[lh]", master) is not None


def is_sram(master):
    return master.startswith("RM_IHPSG13_")


def is_pad(master):
    return master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_"))


def mw(watts):
    return f"{1000.0 * watts:.3f}"


# Inputs
def read_figures(signoff):
    path = need_file(os.path.join(signoff, "report.json"))
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: no figures ({error})")
    for _, key in SIGNOFF_GROUPS + [("workload", "workload_ns"), ("setup", "setup_slack_func_slow_1p08V_125C_ns")]:
        value = figures.get(key)
        if not isinstance(value, (int, float)) or math.isnan(value):
            fail(f"{path}: figure {key} is missing")
    return figures


def read_instances(path):
    need_file(path)
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} line 1: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                values = [float(text) for text in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: unparsed line: {line.rstrip()[:100]}")
            if any(math.isnan(value) for value in values):
                fail(f"{path} line {number}: not a number: {line.rstrip()[:100]}")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path} line {number}: total is not the sum of its parts")
            name = clean(fields[0])
            if name in instances:
                fail(f"{path} line {number}: instance {name} given twice")
            instances[name] = (fields[1], values)
    if not instances:
        fail(f"{path}: no instances")
    return instances


LOG_PATTERNS = [
    ("database", re.compile(r"^database (\S+), mode (\w+) \((\S+)\), corner (\w+), parasitics (.+)$")),
    ("worst", re.compile(r"^worst slack max -?[0-9.]+$")),
    ("header", re.compile(r"^tree\s+clock\s+sinks\s+earliest\s+latest\s+skew\s+limits$")),
    ("tree", re.compile(r"^(\S+)\s+(\S+)\s+(\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.+?)\s+(PASS|FAIL)$")),
    ("pin", re.compile(r"^    (earliest|latest)\s+(\S+)$")),
    ("slew", re.compile(r"^clock-path slew: .*$")),
    ("verdict", re.compile(r"^clock_tree (\w+) (\w+): (PASS|FAIL)$")),
]


def read_clock_log(path, mode, corner):
    need_file(path)
    trees = {}
    verdict = None
    database = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            for kind, pattern in LOG_PATTERNS:
                found = pattern.match(line)
                if found:
                    break
            else:
                fail(f"{path} line {number}: unparsed line: {line[:100]}")
            if kind == "database":
                database = found.group(1)
                if found.group(2) != mode or found.group(4) != corner:
                    fail(f"{path} line {number}: log is of {found.group(2)} {found.group(4)}, not {mode} {corner}")
            elif kind == "tree":
                tree, clock, sinks, earliest, latest, skew, limits, result = found.groups()
                trees[tree] = {"clock": clock, "sinks": int(sinks), "earliest": float(earliest),
                               "latest": float(latest), "skew": float(skew), "limits": limits, "result": result}
            elif kind == "verdict":
                verdict = found.group(3)
    if database is None or verdict is None or not trees:
        fail(f"{path}: incomplete log (no database line, tree or verdict)")
    return {"trees": trees, "verdict": verdict, "database": database}


# Database and timing
DUMP_TCL = r"""
source $::env(LOAD_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Worst setup path, with the derates of the constraints
set worst ""
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {![string match */RESET_B $endpoint] && ![string match */SET_B $endpoint]} {
        set worst $path
        break
    }
}
if {$worst eq ""} {
    puts "FAIL  no setup path"
    exit 1
}
report_checks -path_delay max -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
    -fields {slew cap fanout} -digits 3 -format full_clock_expanded > $::env(PATH_REPORT)

# Clock arrivals of the tree itself, without OCV
unset_timing_derate
set out [open $::env(DUMP_FILE) w]
# The SRAM clock pins are added where all_registers has not listed them.
set sinks {}
foreach pin [get_pins [all_registers -edge_triggered -clock_pins]] {
    dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin {A_CLK B_CLK} {
        set found [get_pins -quiet [get_full_name $macro]/$pin]
        if {[llength $found]} {
            dict set sinks [get_full_name $found] $found
        }
    }
}
foreach pin [dict values $sinks] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        puts $out "A\t[get_full_name $pin]\t-\t-\t-\t-\t[expr {$x / double($dbu)}]\t[expr {$y / double($dbu)}]"
        continue
    }
    set clock [lindex $clocks 0]
    puts $out [join [list A [get_full_name $pin] [get_full_name $clock] [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_max_fall] [get_property $clock period] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \t]
}

# Connectivity
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    puts $out [join [list I [$inst getName] [$master getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \t]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $out [join [list P [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL"} {
        puts $out [join [list B [$bterm getName] [[$bterm getNet] getName]] \t]
    }
}
puts $out END
close $out
"""


def run_openroad(database, slow_libs, sdc, spef, work, threads, timeout):
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "dump.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP_TCL)
    dump = os.path.join(work, "dump.tsv")
    path_report = os.path.join(work, "worst_path.txt")
    log = os.path.join(work, "dump.log")
    for stale in (dump, path_report):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, TMPDIR="/tmp", LOAD_DESIGN=LOAD_DESIGN, CHECK_DB=database,
                       CHECK_SDC=sdc, CHECK_LIBS=" ".join(slow_libs), CHECK_MODE="func", CHECK_CORNER="slow",
                       CHECK_SPEF=spef, DUMP_FILE=dump, PATH_REPORT=path_report)

    # Without SPEF the session estimates parasitics with the platform's RC values.
    if not spef and "PLATFORM_DIR" not in environment:
        if "FLOW_HOME" not in environment:
            fail("neither PLATFORM_DIR nor FLOW_HOME is set, so the RC values for estimated parasitics are unknown")
        environment["PLATFORM_DIR"] = os.path.join(environment["FLOW_HOME"], "platforms", "ihp-sg13g2")
    if not spef:
        need_file(os.path.join(environment["PLATFORM_DIR"], "setRC.tcl"))
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), script]
    print(f"release_tables: openroad on {database}, log {log}", flush=True)
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"openroad ran past {timeout} s, log {log}")
    if status != 0:
        fail(f"openroad exited with {status}, log {log}")
    with open(log) as handle:
        text = handle.read()
    found = re.search(r"^worst slack max (-?[0-9.]+)$", text, re.M)
    if not found:
        fail(f"no worst slack in {log}")
    for path in (dump, path_report):
        need_file(path)
    return dump, path_report, float(found.group(1))


def read_dump(path):
    instances = {}
    pins = {}
    nets = {}
    ports = {}
    sinks = []
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = [clean(field) for field in line.rstrip("\n").split("\t")]
            try:
                if fields[0] == "I" and len(fields) == 5:
                    instances[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                elif fields[0] == "P" and len(fields) == 5:
                    pins[(fields[1], fields[2])] = (fields[3], fields[4])
                    nets.setdefault(fields[4], []).append((fields[1], fields[2], fields[3]))
                elif fields[0] == "B" and len(fields) == 3:
                    ports[fields[1]] = fields[2]
                elif fields[0] == "A" and len(fields) == 8:
                    values = [None if text == "-" else float(text) for text in fields[3:6]]
                    sinks.append((fields[1], fields[2], *values, float(fields[6]), float(fields[7])))
                elif fields == ["END"]:
                    complete = True
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number}: unparsed line: {line.rstrip()[:100]}")
    if not complete:
        fail(f"{path}: cut short (no END line)")
    return instances, pins, nets, ports, sinks


def read_path_report(path):
    points = []
    header = {}
    terms = {}
    slack = None
    part = "launch clock"
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            tokens = line.split()
            for key in ("Startpoint", "Endpoint"):
                if line.startswith(key + ":"):
                    header[key] = line.split(":", 1)[1].strip()
            text = " ".join(tokens)
            if text.endswith("data arrival time"):
                part = "capture clock"
            elif text.endswith("data required time"):
                part = "end"
            elif tokens[-1:] in (["(MET)"], ["(VIOLATED)"]) and tokens[-2:-1] == ["slack"]:
                slack = float(tokens[0])
            for term in ("clock uncertainty", "clock reconvergence pessimism", "library setup time"):
                if part == "capture clock" and text.endswith(term):
                    terms[term] = float(tokens[0])
            edge = next((index for index, token in enumerate(tokens) if token in ("^", "v")), None)
            if part == "end" or edge is None or len(tokens) != edge + 3 or not re.match(r"^\(\S+\)$", tokens[-1]):
                continue
            try:
                values = [float(text) for text in tokens[:edge]]
            except ValueError:
                fail(f"{path}: unparsed path line: {line}")
            if len(values) == 5:
                fanout, cap, slew, delay, time = values
            elif len(values) == 3:
                fanout, cap = None, None
                slew, delay, time = values
            else:
                fail(f"{path}: unparsed path line: {line}")
            pin = clean(tokens[edge + 1])
            points.append({"part": part, "fanout": fanout, "slew": slew, "delay": delay, "time": time,
                           "edge": "rise" if tokens[edge] == "^" else "fall", "pin": pin, "cell": tokens[-1][1:-1]})
            if part == "launch clock" and pin.startswith(header.get("Startpoint", "?") + "/"):
                part = "data"
    if slack is None or set(header) != {"Startpoint", "Endpoint"} or len(terms) != 3 \
            or {point["part"] for point in points} != {"launch clock", "data", "capture clock"}:
        fail(f"{path}: no complete path")
    return header, points, slack, terms


# Clock network
def output_net(pins, inst, master):
    for pin in ("X", "Y", "GCLK", "Q"):
        if (inst, pin) in pins:
            return pins[(inst, pin)][1]
    fail(f"clock network: no output on {inst} ({master})")


def trace_clocks(instances, pins, nets, ports):
    """Clock-network cells and sinks of each clock, by walking the nets from each pad."""
    roots = {}
    for port in CLOCK_PORTS:
        if port not in ports:
            fail(f"no port {port} in the database")
        pad = [inst for inst, pin, _ in nets[ports[port]] if pin == "pad" and (inst, "p2c") in pins]
        if len(pad) != 1:
            fail(f"no input pad on {port}")
        roots[pins[(pad[0], "p2c")][1]] = port

    network = set()
    sink_pins = []
    data_loads = []
    output_pads = []
    pending = list(roots)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for inst, pin, direction in nets.get(net, []):
            if direction == "OUTPUT":
                continue
            master = instances[inst][0]
            follow = None
            if master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
                follow = pin == "A"
            elif "lgcp" in master:
                follow = pin == "CLK"
            elif master.startswith("sg13g2_mux2_"):
                follow = pin in ("A0", "A1")
            elif is_register(master) and pin in ("CLK", "GATE", "GATE_N"):
                sink_pins.append((inst, pin))
            elif is_sram(master) and pin in ("A_CLK", "B_CLK"):
                sink_pins.append((inst, pin))
            elif master.startswith("sg13g2_IOPadOut") and pin == "c2p":
                output_pads.append(inst)
            else:
                data_loads.append(master)
            if follow:
                network.add(inst)
                out = output_net(pins, inst, master)
                if out not in seen:
                    seen.add(out)
                    pending.append(out)

    # Tree of a cell or sink: walk back through the functional input (A0 of a
    # mux), as the own clock-tree check does.
    drivers = {}
    for (inst, pin), (direction, net) in pins.items():
        if direction == "OUTPUT":
            drivers[net] = inst
    memo = dict(roots)

    def tree_of_net(net):
        walked = []
        while net not in memo:
            walked.append(net)
            inst = drivers.get(net)
            if inst is None or inst not in network:
                fail(f"clock network: net {net} leads back to no clock pad")
            master = instances[inst][0]
            if "lgcp" in master:
                net = pins[(inst, "CLK")][1]
            elif master.startswith("sg13g2_mux2_"):
                net = pins[(inst, "A0")][1]
            else:
                net = pins[(inst, "A")][1]
        for name in walked:
            memo[name] = memo[net]
        return memo[net]

    tree = {inst: tree_of_net(pins[(inst, "X" if (inst, "X") in pins else "Y" if (inst, "Y") in pins else "GCLK")][1])
            for inst in network}

    # dec_clk: from its output pad back to the tap inverter
    if "dec_clk" not in ports:
        fail("no port dec_clk in the database")
    pad = [inst for inst, pin, _ in nets[ports["dec_clk"]] if pin == "pad" and (inst, "c2p") in pins]
    if len(pad) != 1 or pad[0] not in output_pads:
        fail("dec_clk: no output pad on the clock network")
    net = pins[(pad[0], "c2p")][1]
    while True:
        inst = drivers.get(net)
        if inst not in network:
            fail(f"dec_clk: {inst} on the way back from the pad is not on the clock network")
        tree[inst] = "dec_clk"
        if instances[inst][0].startswith("sg13g2_inv_"):
            break
        net = pins[(inst, "A")][1]

    sinks = {}
    for inst, pin in sink_pins:
        sinks[(inst, pin)] = tree_of_net(pins[(inst, pin)][1])
    return network, tree, sinks, data_loads


def role_of(name, master, network, tree):
    if name in network:
        if "lgcp" in master or master.startswith("sg13g2_mux2_"):
            return "gates"
        if re.match(r"^clock_(balance|delay)_", name):
            return "balancing"
        if tree[name] == "core_clk" and name.startswith("clock_trunk_"):
            return "trunk"
        if tree[name] == "core_clk" and re.match(r"^clock_(tap|root|gates)_", name):
            return "taps"
        if name.startswith("clkbuf_") and tree[name] == "core_clk":
            return "tree"
        return "other network"
    if is_register(master):
        return "registers"
    if master.startswith("sg13g2_dlygate") or re.match(r"^(hold|shift_hold|reset_delay|eco_)", name):
        return "hold"
    if is_pad(master):
        return "pads"
    if is_sram(master):
        return "SRAMs"
    return "rest"


def clock_cell_row(name, master, tree):
    if "lgcp" in master:
        return "clock gates"
    if master.startswith("sg13g2_mux2_"):
        return "clock muxes"
    if master.startswith("sg13g2_inv_"):
        return "inverters"
    if master.startswith("sg13g2_dlygate"):
        return "delay cells"
    if re.match(r"^clock_(balance|delay)_", name):
        return "balancing buffers"
    if name.startswith("clock_trunk_"):
        return "trunk buffers"
    if name.startswith("clock_tap_"):
        return "tap buffers"
    if name.startswith("clock_root_"):
        return "free-root buffers"
    if name.startswith("clock_gates_"):
        return "gate drivers"
    if name.startswith("sram_clock_leaf_"):
        return "SRAM leaf buffers"
    if re.match(r"^eco_\d+_clock_leaf_", name):
        return "ECO leaf buffers"
    if tree == "dec_clk":
        return "dec_clk buffers"
    if re.match(r"^eco_\d+_spi_test_leg_", name):
        return "SPI test-leg buffers"
    if name.startswith("clkbuf_"):
        return f"tree buffers, {master}"
    return f"other buffers, {master}"


def classify_delay(name, master, tree, reaches_sram):
    if tree.get(name) == "dec_clk":
        return "dec_clk delay"
    if re.search(r"spi_test_leg_", name):
        return "SPI test leg"
    if re.match(r"^(reset_delay_|eco_\d+_(late_)?reset_leg_)", name):
        return "reset leg"
    if re.match(r"^(shift_hold_|eco_\d+_(late_)?shift_hold_)", name):
        return "shift hold"
    if name.startswith("hold_pin_"):
        return "func hold at capture pins"
    if reaches_sram:
        return "SRAM input hold"
    if name.startswith("hold"):
        return "func hold"
    return "other"


def unit_by_name(name):
    return next(unit for unit, match in UNITS if match(name))


def unit_of_sink(inst, pins, inputs, drivers, instances):
    """Unit of a sink: by its name, else by the name of its output net, else by the fan-in of its D pin."""
    unit = unit_by_name(inst)
    if unit != "other":
        return unit, "instance name"
    if (inst, "Q") in pins:
        unit = unit_by_name(pins[(inst, "Q")][1])
        if unit != "other":
            return unit, "output net name"
    if (inst, "D") not in pins:
        return "other", "none"

    # Registers that synthesis renamed, on nets between units, take the unit
    # that most of the named registers and nets in their fan-in belong to.
    votes = {}
    pending = [pins[(inst, "D")][1]]
    seen = set(pending)
    while pending and len(seen) < 400:
        net = pending.pop(0)
        unit = unit_by_name(net)
        driver = drivers.get(net)
        if unit == "other" and driver is not None:
            master = instances[driver][0]
            if is_register(master) or is_sram(master):
                unit = unit_by_name(driver)
            else:
                for _, following in inputs.get(driver, []):
                    if following not in seen:
                        seen.add(following)
                        pending.append(following)
                continue
        if unit != "other":
            votes[unit] = votes.get(unit, 0) + 1
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    if ranked and (len(ranked) == 1 or ranked[0][1] > ranked[1][1]):
        return ranked[0][0], "fan-in"
    return "other", "none"


# One release
def input_net(pins, inst, master):
    """The clock input of a clock-network cell: CLK of a gate, the functional input A0 of a mux, else A."""
    if "lgcp" in master:
        return pins[(inst, "CLK")][1]
    if master.startswith("sg13g2_mux2_"):
        return pins[(inst, "A0")][1]
    return pins[(inst, "A")][1]


def collect(set_args, slow_libs, sdc, work, threads, timeout, instances_override=None, database="final.odb",
            signed_off=True):
    build, signoff, checks, label = set_args
    database_path = os.path.join(build, database)
    figures = None
    power = None
    instances_path = None
    logs = {}
    spef = ""
    if signed_off:
        figures = read_figures(signoff)
        instances_path = instances_override or os.path.join(signoff, "power", "instances.tsv")
        power = read_instances(instances_path)
        for mode in MODES:
            for corner in CORNERS:
                logs[(mode, corner)] = read_clock_log(os.path.join(checks, f"clock_tree_{mode}_{corner}.log"),
                                                      mode, corner)
        spef = need_file(os.path.join(signoff, "parasitics", "slow_1p08V_125C.spef"))
    need_file(database_path)
    need_file(sdc)
    for lib in slow_libs:
        need_file(lib)
    dump, path_report, worst_slack = run_openroad(database_path, slow_libs, sdc, spef, os.path.join(work, label),
                                                  threads, timeout)
    instances, pins, nets, ports, arrivals = read_dump(dump)
    path = read_path_report(path_report) if signed_off else None
    network, tree, sinks, data_loads = trace_clocks(instances, pins, nets, ports)

    # A database with taps on core_clk has the trunk and tap tree of release 1.1.
    taps = sorted(name for name in network if name.startswith("clock_tap_") and tree[name] == "core_clk")
    style = "taps" if taps else "units"

    result = {"label": label, "build": build, "signoff": signoff, "checks": checks, "figures": figures,
              "instances_path": instances_path, "logs": logs, "spef": spef, "worst_slack": worst_slack,
              "path": path, "data_loads": data_loads, "database": database_path,
              "signed_off": signed_off, "style": style}

    # Power by role
    if signed_off:
        missing = [name for name in instances if name not in power]
        extra = [name for name in power if name not in instances and not power[name][0].startswith("sg13g2_fill")
                 and not power[name][0].startswith("sg13g2_decap")]
        if missing or extra:
            fail(f"{instances_path} and {database_path} disagree: {len(missing)} cells of the database missing "
                 f"(such as {missing[:2]}), {len(extra)} unknown (such as {extra[:2]})")
        roles = {role: [0, 0.0, 0.0, 0.0, 0.0] for role in ROLES}
        total = [0.0, 0.0, 0.0, 0.0]
        for name, (master, values) in power.items():
            role = role_of(name, master, network, tree)
            roles[role][0] += 1
            for index in range(4):
                roles[role][index + 1] += values[index]
                total[index] += values[index]
        for role in ROLES:
            if roles[role][0] == 0 and role not in OPTIONAL_ROLES and (role not in TAP_ROLES or style == "taps"):
                fail(f"power: no cells in the role '{ROLE_LABELS.get(role, role)}'")
        role_sum = sum(roles[role][4] for role in ROLES)
        if abs(role_sum - total[3]) > 1e-9:
            fail(f"power: roles sum to {role_sum} W against the instances' {total[3]} W")
        result["roles"] = roles
        result["power_total"] = total
        result["power_count"] = len(power)

    # Clock cells
    cells = {}
    other_buffers = set()
    for name in network:
        master = instances[name][0]
        key = (clock_cell_row(name, master, tree[name]), tree[name])
        if key[0].startswith("other buffers"):
            other_buffers.add(name)
        cells[key] = cells.get(key, 0) + 1
    for (inst, pin), clock in sinks.items():
        master = instances[inst][0]
        row = "SRAM clock pins" if is_sram(master) else "latch gate pins" if is_latch(master) else "register clock pins"
        cells[(row, clock)] = cells.get((row, clock), 0) + 1
    timed = {tuple(entry[0].rsplit("/", 1)): entry[1] for entry in arrivals}
    traced = {key: clock for key, clock in sinks.items() if not is_latch(instances[key[0]][0])}
    if set(timed) != set(traced):
        fail(f"{len(set(timed) - set(traced))} timed clock pins are not on a traced tree and "
             f"{len(set(traced) - set(timed))} traced sinks are not timed, such as "
             f"{sorted(set(timed) ^ set(traced))[:2]}")
    foreign = [key for key, clock in traced.items() if timed[key] != clock]
    if foreign:
        fail(f"{len(foreign)} sinks are timed on another clock than their tree, such as {foreign[:2]}")
    if signed_off:
        func_slow = logs[("func", "slow")]["trees"]
        for clock in CLOCK_PORTS:
            if clock not in func_slow:
                fail(f"clock_tree_func_slow.log has no {clock} tree")
            cells[("own check's sink count", clock)] = func_slow[clock]["sinks"]
    result["clock_cells"] = cells
    result["other_buffers"] = other_buffers

    # core_clk sinks by unit, or by the tap they hang from
    groups = {unit: [] for unit, _ in UNITS} if style == "units" else {tap: [] for tap in taps}
    rules = {}
    others = set()
    inputs = {}
    drivers = {}
    for (inst, pin), (direction, net) in pins.items():
        if direction == "OUTPUT":
            drivers[net] = inst
        else:
            inputs.setdefault(inst, []).append((pin, net))
    unclocked = [entry[0] for entry in arrivals if entry[1] == "-"]
    if unclocked:
        fail(f"{len(unclocked)} sinks without a clock, such as {unclocked[:2]}")
    tap_memo = {}

    def tap_of_net(net):
        walked = []
        tap = None
        while net not in tap_memo:
            walked.append(net)
            inst = drivers.get(net)
            if inst is None or inst not in network:
                break
            if inst.startswith("clock_tap_"):
                tap = inst
                break
            net = input_net(pins, inst, instances[inst][0])
        else:
            tap = tap_memo[net]
        for name in walked:
            tap_memo[name] = tap
        return tap

    for name, clock, rise, fall, period, x, y in arrivals:
        inst, pin = name.rsplit("/", 1)
        if sinks.get((inst, pin)) != "core_clk":
            continue
        insertion = rise if rise <= fall else rise - period / 2.0
        if style == "units":
            unit, rule = unit_of_sink(inst, pins, inputs, drivers, instances)
        else:
            unit = tap_of_net(pins[(inst, pin)][1])
            rule = "tap"
            if unit is None:
                unit, rule = "below no tap", "none"
                groups.setdefault(unit, [])
        groups[unit].append((insertion, x, y))
        rules[rule] = rules.get(rule, 0) + 1
        if rule == "none":
            others.add(name)
    for unit, members in groups.items():
        if not members:
            fail(f"core_clk sinks: the group '{unit}' is empty")
    result["units"] = groups
    result["unit_rules"] = rules
    result["unit_others"] = others

    # Delay cells
    delay = {}
    sram_pins = set()
    for name, (master, _, _) in instances.items():
        if not master.startswith("sg13g2_dlygate") and not DELAY_NAME.match(name):
            continue
        if not master.startswith(("sg13g2_dlygate", "sg13g2_buf_")):
            fail(f"delay cells: {name} is a {master}")
        out = pins[(name, "X")][1]
        loads = [(inst, pin) for inst, pin, direction in nets.get(out, []) if direction != "OUTPUT"]
        if not loads:
            fail(f"delay cells: {name} drives nothing")
        reaches_sram = False
        pending = [out]
        seen = set(pending)
        while pending and not reaches_sram:
            for inst, pin, direction in nets.get(pending.pop(), []):
                load_master = instances[inst][0]
                if direction == "OUTPUT":
                    continue
                if is_sram(load_master) and pin not in ("A_CLK", "B_CLK"):
                    reaches_sram = True
                elif load_master.startswith(("sg13g2_dlygate", "sg13g2_buf_")):
                    following = pins[(inst, "X")][1]
                    if following not in seen:
                        seen.add(following)
                        pending.append(following)
        if len(loads) > 1:
            fanout = "several loads"
        else:
            load_master = instances[loads[0][0]][0]
            if is_register(load_master) or is_sram(load_master) or load_master.startswith("sg13g2_IOPad"):
                fanout = "one load: capture pin"
            elif load_master.startswith("sg13g2_dlygate") or DELAY_NAME.match(loads[0][0]):
                fanout = "one load: delay cell"
            else:
                fanout = "one load: other cell"
        kind = classify_delay(name, master, tree, reaches_sram)
        entry = delay.setdefault(kind, {column: 0 for column in DELAY_COLUMNS})
        entry["cells"] += 1
        entry["dlygate" if master.startswith("sg13g2_dlygate") else "buffers"] += 1
        entry[fanout] += 1
        entry["reach an SRAM input"] += reaches_sram
        for inst, pin in loads:
            if is_sram(instances[inst][0]):
                sram_pins.add((inst, pin))
    result["sram_pins"] = len(sram_pins)
    result["sram_inputs"] = sum(1 for (inst, pin), (direction, net) in pins.items()
                                if is_sram(instances[inst][0]) and direction == "INPUT" and pin not in ("A_CLK", "B_CLK"))
    result["delay"] = delay
    result["dlygate_total"] = sum(1 for master, _, _ in instances.values() if master.startswith("sg13g2_dlygate"))
    return result


# Output
def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def side_by_side(results, key_headers, value_headers, value_of, keys):
    """Rows of keys, with each value column once per release when there are two."""
    headers = list(key_headers)
    for value in value_headers:
        for result in results:
            headers.append(f"{value} ({result['label']})" if len(results) > 1 else value)
    rows = []
    for key in keys:
        row = list(key) if isinstance(key, tuple) else [key]
        for value in value_headers:
            for result in results:
                row.append(value_of(result, key, value))
        rows.append(row)
    return rst_table(headers, rows)


def shown_roles(result):
    return [role for role in ROLES
            if role not in TAP_ROLES or result["style"] == "taps" or result["roles"][role][0] > 0]


def network_mw(result):
    return 1000.0 * sum(result["roles"][role][4] for role in NETWORK_ROLES if role in shown_roles(result))


def role_label(role, results):
    if role != "balancing":
        return ROLE_LABELS[role]
    names = []
    for result in results:
        if BALANCING_NAMES[result["style"]] not in names:
            names.append(BALANCING_NAMES[result["style"]])
    return f"balancing buffers ({', '.join(names)})"


def describe(result):
    if not result["signed_off"]:
        return f"``{result['database']}``"
    return (f"``{result['database']}`` and the sign-off run in ``{result['signoff']}``")


def releases(results):
    return " and ".join(result["label"] for result in results)


def write_document(results, arguments, command):
    labels = releases(results)
    signed_off = all(result["signed_off"] for result in results)
    tap_results = [result for result in results if result["style"] == "taps"]
    unit_results = [result for result in results if result["style"] == "units"]
    lines = []
    if signed_off:
        title = (f"Release {labels} baseline: power, clock cells, clock trees and delay cells" if len(results) == 1
                 else f"Releases {labels}: power, clock cells, clock trees and delay cells")
    else:
        title = f"Release {labels} database tables: clock cells, core_clk sinks and delay cells"
    lines += [title, "=" * len(title), ""]
    runs = " ".join(f"Release {result['label']} is {result['run']}." for result in results)
    if signed_off:
        lines.append(
            (f"These tables describe the signed-off layout of release {labels}. {runs} " if len(results) == 1 else
             f"These tables set the layouts of releases {labels} side by side, each judged by sign-off's checks. {runs} ") +
            "They are the reference for the next clock tree and for power work. "
            "The file is generated by ``scripts/release_tables.py`` and is not edited by hand. It was made with::\n")
    else:
        lines.append(
            f"These tables describe the database of release {labels} without a sign-off run. {runs} "
            "Power, insertion and skew and the worst setup path need sign-off's figures and parasitics and the own "
            "checks' logs, so they were not made. "
            "The file is generated by ``scripts/release_tables.py`` and is not edited by hand. It was made with::\n")
    lines.append("    " + command + "\n")
    lines.append("where SLOW_LIBS holds the flow's slow-corner Liberty files (SLOW_LIB_FILES of the synthesis "
                 "configuration) and WORK is a scratch folder for the OpenROAD session.\n")
    if tap_results:
        names = ("Names are used only to split the cells of the network into trunk, tap, tree, balancing and other "
                 "buffers, and to find the taps that group the core_clk sinks.\n")
    else:
        names = "Names are used only to split the cells of the network into tree, balancing and other buffers.\n"
    lines.append(
        "Clock-network cells are found by walking the nets of the database from each clock pad "
        "(core_clk, link_a_clk, link_b_clk, spi_sclk) through buffers, inverters, delay cells, clock gates "
        "(CLK to GCLK) and clock muxes (either data input) to the register and SRAM clock pins. "
        "A cell belongs to the clock whose pad it is reached from through the functional mux input (A0), "
        "as in the own clock-tree check, so the link and SPI trees keep their own cells although core_clk "
        "also reaches them in shift. The dec_clk cells are those from the dec_clk output pad back to the tap inverter. "
        + names)

    # Power
    if signed_off:
        lines += ["Power by group", "--------------", ""]
        for result in results:
            figures = result["figures"]
            lines.append(
                f"Release {result['label']}: sign-off's power figures come from ``{result['signoff']}/report.json`` "
                f"and the roles from ``{result['instances_path']}`` ({result['power_count']} instances, "
                f"typical corner with the workload's activity over {figures['workload_ns']:.0f} ns), "
                f"with clock-network membership from {describe(result)}.")
        lines.append("")
        lines.append(side_by_side(results, ["sign-off group"], ["power (mW)"],
                                  lambda result, key, value: f"{result['figures'][dict(SIGNOFF_GROUPS)[key]]:.3f}",
                                  [group for group, _ in SIGNOFF_GROUPS]))

        # A role that a release does not have reads 0 cells, and its power a dash.
        role_rows = {role_label(role, results): role for role in ROLES
                     if any(role in shown_roles(result) for result in results)}

        def role_value(result, label, value):
            role = role_rows[label]
            count, internal, switching, leakage, total = result["roles"][role]
            if count == 0 or role not in shown_roles(result):
                return "0" if value == "cells" else "-"
            return {"cells": str(count), "internal (mW)": mw(internal), "switching (mW)": mw(switching),
                    "leakage (mW)": mw(leakage), "total (mW)": mw(total),
                    "share": f"{100.0 * total / result['power_total'][3]:.1f}%"}[value]

        def total_value(result, key, value):
            internal, switching, leakage, total = result["power_total"]
            return {"cells": str(result["power_count"]), "internal (mW)": mw(internal),
                    "switching (mW)": mw(switching), "leakage (mW)": mw(leakage), "total (mW)": mw(total),
                    "share": "100.0%"}[value]

        role_columns = ["cells", "total (mW)", "internal (mW)", "switching (mW)", "leakage (mW)", "share"]
        table = side_by_side(results, ["role"], role_columns,
                             lambda result, key, value: total_value(result, key, value) if key == "sum of the roles"
                             else role_value(result, key, value), list(role_rows) + ["sum of the roles"])
        lines.append(table)
        for result in results:
            total = 1000.0 * result["power_total"][3]
            count = sum(1 for role in NETWORK_ROLES if role in shown_roles(result))
            lines.append(
                f"Release {result['label']}: the roles add up to {total:.3f} mW, exactly the sum of the instances "
                f"(the script fails otherwise), and sign-off's whole-chip figure is "
                f"{result['figures']['power_mw']:.3f} mW. "
                f"The {NUMBERS.get(count, count)} clock-network roles come to {network_mw(result):.3f} mW against "
                f"sign-off's clock group of {result['figures']['clock_power_mw']:.3f} mW, and the registers to "
                f"{1000.0 * result['roles']['registers'][4]:.3f} mW against its sequential group of "
                f"{result['figures']['sequential_power_mw']:.3f} mW. "
                "The hold and delay row holds every delay cell off the clock network and the ECO's own buffers "
                "(eco_* names, the electrical fixes beside SRAM pins and drivers among them).")
        lines.append("")

    # Clock cells
    lines += ["Clock cells by role", "-------------------", ""]
    designed = ""
    if tap_results:
        designed = (
            f" In release {releases(tap_results)} the trunk buffers (clock_trunk_*) run from the core_clk pad to one "
            "tap buffer per sink group (clock_tap_*). Below each tap, a free-root buffer (clock_root_*) heads the "
            "group's ungated subtree and gate drivers (clock_gates_*) feed its clock gates, and the tree builder's "
            "subtrees hang below those. The inner leaf buffers (clkbuf_leaf_inner_*) are counted as tree buffers, "
            "and the balancing buffers are the clock_delay_* chains at subtree heads and ahead of the taps.")
    # The own check of release 1.0 counted each SRAM clock pin twice, a later one once.
    def own_counting(result):
        cells = result["clock_cells"]
        counts = set()
        for clock in CLOCK_PORTS:
            registers = cells.get(("register clock pins", clock), 0)
            srams = cells.get(("SRAM clock pins", clock), 0)
            own = cells[("own check's sink count", clock)]
            if srams == 0:
                counts.add("other" if own != registers else None)
            else:
                counts.add("twice" if own == registers + 2 * srams else "once" if own == registers + srams else "other")
        counts.discard(None)
        if not counts:
            return "once"
        return counts.pop() if len(counts) == 1 else "other"

    own_count = ""
    counting = {result["label"]: own_counting(result) for result in results if result["signed_off"]}
    if counting and set(counting.values()) == {"twice"}:
        own_count = (
            " The own check's sink count, from its func log at the slow corner, lists each SRAM clock pin twice, "
            "because all_registers already returns the SRAM clock pins that the check adds again; its earliest, "
            "latest and skew are not changed by that.")
    elif counting:
        ways = {"twice": "lists each SRAM clock pin twice, because all_registers already returns the SRAM clock "
                         "pins that the check added again (its earliest, latest and skew are not changed by that)",
                "once": "counts every register and SRAM clock pin once",
                "other": "differs from the traced register and SRAM clock pins by more than the SRAM pins"}
        own_count = " The own check's sink count comes from its func log at the slow corner. " + " ".join(
            f"For release {label} it {ways[way]}." for label, way in counting.items())
    lines.append(
        "Cells of each clock network and its sinks, traced as above on "
        + "; ".join(f"release {result['label']}: {describe(result)}" for result in results)
        + ". A tree buffer is one that the tree builder placed (clkbuf_* names)." + designed
        + " The traced register and SRAM clock pins are exactly those that the timing session finds on the same "
        "clock (the script fails otherwise)." + own_count + " Latch gate pins are the scan lockup latches.\n")
    order = ["trunk buffers", "tap buffers", "free-root buffers", "gate drivers", "tree buffers", "balancing buffers",
             "SRAM leaf buffers", "ECO leaf buffers", "SPI test-leg buffers", "dec_clk buffers", "other buffers",
             "clock gates", "clock muxes", "inverters", "delay cells", "register clock pins", "SRAM clock pins",
             "latch gate pins", "own check's sink count"]
    rows = sorted({row for result in results for row, _ in result["clock_cells"]},
                  key=lambda row: (next(index for index, prefix in enumerate(order) if row.startswith(prefix)), row))

    def cell_value(result, row, clock):
        if row == "own check's sink count" and not result["signed_off"]:
            return "-"
        return str(result["clock_cells"].get((row, clock), 0))

    lines.append(side_by_side(results, ["cells"], CLOCKS, cell_value, rows))
    for result in results:
        others = result["other_buffers"]
        antennas = sum(1 for master in result["data_loads"] if master.startswith("sg13g2_antenna"))
        lines.append(f"Release {result['label']}: {len(result['data_loads'])} loads on clock nets are not clock "
                     f"inputs and are not followed, {antennas} of them antenna diodes."
                     + (f" The other buffers are {', '.join(sorted(others))}." if 0 < len(others) <= 6 else ""))
    lines.append("")

    # Clock trees
    if signed_off:
        lines += ["Insertion and skew", "------------------", ""]
        lines.append(
            "Insertion from the pad and skew per tree without OCV derates, as written by the own clock-tree check "
            "(``make check-clock-tree``) on the routed layout with sign-off's parasitics. The logs are "
            + "; ".join(f"``{result['checks']}/clock_tree_{{func,shift}}_{{slow,fast}}.log`` for release "
                        f"{result['label']}" for result in results)
            + ". In shift every tree is clocked from the core_clk pad through the clock muxes.\n")
        keys = [(tree, mode, corner) for tree in CLOCK_PORTS for mode in MODES for corner in CORNERS]

        def tree_value(result, key, value):
            tree, mode, corner = key
            entry = result["logs"][(mode, corner)]["trees"].get(tree)
            if entry is None:
                fail(f"clock_tree_{mode}_{corner}.log of release {result['label']} has no {tree} tree")
            return {"sinks": str(entry["sinks"]), "earliest (ns)": f"{entry['earliest']:.3f}",
                    "latest (ns)": f"{entry['latest']:.3f}", "skew (ns)": f"{entry['skew']:.3f}",
                    "own check": entry["result"]}[value]

        lines.append(side_by_side(results, ["tree", "mode", "corner"],
                                  ["sinks", "earliest (ns)", "latest (ns)", "skew (ns)", "own check"], tree_value,
                                  keys))
        lines.append("The limits are 3.5 ns of insertion and a skew of 0.6 ns on core_clk and 0.5 ns on each link; "
                     "spi_sclk is not limited.\n")

    # Sinks by unit or tap
    heading = "core_clk sinks by " + " and by ".join(
        name for name, group in (("unit", unit_results), ("tap", tap_results)) if group)
    lines += [heading, "-" * len(heading), ""]
    if signed_off:
        parasitics = "sign-off's parasitics (``slow_1p08V_125C.spef``)"
    else:
        parasitics = "parasitics estimated from placement"
    grouping = ""
    if unit_results:
        whose = "Sinks" if not tap_results else f"Sinks of release {releases(unit_results)}"
        grouping += (
            f" {whose} are grouped by unit under u_core. Each link's read side holds every u_link_a_* or u_link_b_* "
            "unit with core_clk sinks but the reorder buffer, such as the FIFO's read side, the corrector with its "
            "map SRAM and the monitor. The accumulator holds the histogram banks' clock pins.")
    if tap_results:
        whose = "Sinks" if not unit_results else f"Sinks of release {releases(tap_results)}"
        grouping += (
            f" {whose} are grouped by the tap they hang from, found by walking back from the clock pin through the "
            "tree to a clock_tap_* buffer. The tree stage seeds each group at the centre of one unit's sinks and then "
            "moves every sink to the nearest centre, so a tap's group is not the unit of the same name. The last row "
            "takes every core_clk sink together.")
    lines.append(
        f"Clock arrival at every register and SRAM clock pin of the core_clk tree, in func at the slow corner with "
        f"{parasitics} and ``constraints/func.sdc``, loaded as the own checks "
        "load a design and read without OCV derates, as the own clock-tree check reads them." + grouping
        + " Centre and box are those of the clock pins, in um from the die origin.\n")

    def spread(members, value):
        arrivals = [member[0] for member in members]
        xs = [member[1] for member in members]
        ys = [member[2] for member in members]
        return {"sinks": str(len(members)), "min (ns)": f"{min(arrivals):.3f}",
                "mean (ns)": f"{sum(arrivals) / len(arrivals):.3f}", "max (ns)": f"{max(arrivals):.3f}",
                "centre (um)": f"{sum(xs) / len(xs):.0f}, {sum(ys) / len(ys):.0f}",
                "box (um)": f"{min(xs):.0f}, {min(ys):.0f} to {max(xs):.0f}, {max(ys):.0f}"}[value]

    everything = "all core_clk sinks"

    def unit_value(result, unit, value):
        if unit == everything:
            return spread([member for members in result["units"].values() for member in members], value)
        if unit not in result["units"]:
            return "0" if value == "sinks" else "-"
        return spread(result["units"][unit], value)

    for result in results:
        rules = result["unit_rules"]
        if result["style"] == "taps":
            lines.append(
                f"Release {result['label']}: of {sum(rules.values())} sinks, {rules.get('tap', 0)} hang below one of "
                f"its {len([unit for unit in result['units'] if unit.startswith('clock_tap_')])} taps and "
                f"{rules.get('none', 0)} below none"
                + (f" ({', '.join(sorted(result['unit_others']))})." if 0 < len(result["unit_others"]) <= 6 else "."))
            continue
        lines.append(
            f"Release {result['label']}: of {sum(rules.values())} sinks, {rules.get('instance name', 0)} are grouped by "
            f"instance name, {rules.get('output net name', 0)} by the name of their output net and "
            f"{rules.get('fan-in', 0)} by the units of the named registers and nets in the fan-in of their D pin. "
            "The last are registers that synthesis renamed, on the tag nets from each corrector to its reorder "
            f"buffer. {rules.get('none', 0)} are left in other by every rule"
            + (f" ({', '.join(sorted(result['unit_others']))})." if 0 < len(result["unit_others"]) <= 6 else "."))
    lines.append("")
    groups = [unit for unit, _ in UNITS] if unit_results else []
    for result in tap_results:
        groups += [unit for unit in result["units"] if unit not in groups]
    if tap_results:
        groups.append(everything)
    key_header = "unit or tap" if unit_results and tap_results else "unit" if unit_results else "tap"
    lines.append(side_by_side(results, [key_header],
                              ["sinks", "min (ns)", "mean (ns)", "max (ns)", "centre (um)", "box (um)"],
                              unit_value, groups))

    # Delay cells
    lines += ["Delay cells by mode and class", "-----------------------------", ""]
    pin_cells = ""
    if any("func hold at capture pins" in result["delay"] for result in results):
        pin_cells = (
            " The func hold cells at capture pins are the cells that the tree stage puts in front of a single "
            "register or SRAM pin (hold_pin_* names), classed by name before the nets, so func hold and SRAM input "
            "hold keep only the resizer's own hold* cells.")
    lines.append(
        "Every sg13g2_dlygate* cell, and every buffer with a hold or delay name (hold*, shift_hold_*, reset_delay_*, "
        "dec_clk_delay*, and the ECO's shift_hold, late_shift_hold, reset_leg, late_reset_leg and spi_test_leg cells), "
        "from " + "; ".join(f"release {result['label']}: ``{result['database']}``" for result in results)
        + ". The class follows the clock network for dec_clk, then the name for the SPI test leg, reset legs and "
        "shift hold, then the nets: a cell whose output reaches an SRAM input through delay cells and buffers is an "
        "SRAM input hold, and the other hold* cells from the func hold repair are func hold." + pin_cells
        + " A capture pin is an input of a register, an SRAM or a pad. A cell whose one load is a delay cell is "
        "inside a chain.\n")
    delay_columns = DELAY_COLUMNS
    classes = [name for name, _ in DELAY_CLASSES if any(name in result["delay"] for result in results)]
    modes = dict(DELAY_CLASSES)

    def delay_value(result, key, value):
        entry = result["delay"].get(key[0])
        if entry is None:
            return "0" if value == "cells" else "-"
        return str(entry[value])

    lines.append(side_by_side(results, ["class", "mode"], delay_columns, delay_value,
                              [(name, modes[name]) for name in classes]))
    for result in results:
        cells = sum(entry["cells"] for entry in result["delay"].values())
        lines.append(f"Release {result['label']}: {result['dlygate_total']} sg13g2_dlygate* cells in the database, "
                     f"{cells} cells in the table. {result['sram_pins']} of the {result['sram_inputs']} connected SRAM "
                     "input pins (clock pins aside) are driven straight by one of these cells.")
    lines.append("")

    # Worst setup path
    if signed_off:
        lines += ["Worst setup path", "----------------", ""]
    for result in results if signed_off else []:
        header, points, slack, terms = result["path"]
        startpoint = header["Startpoint"].split(" (")[0]
        endpoint = header["Endpoint"].split(" (")[0]
        lines.append(
            f"Release {result['label']}: the worst setup path in func at the slow corner with OCV, read from "
            f"{describe(result)} with sign-off's ``slow_1p08V_125C.spef`` and ``constraints/func.sdc``, one corner "
            f"loaded as the own checks load it. It runs from {startpoint} to {endpoint} with {slack:.3f} ns of slack. "
            f"The session's worst slack is {result['worst_slack']:.3f} ns and sign-off's is "
            f"{result['figures']['setup_slack_func_slow_1p08V_125C_ns']:.3f} ns.\n")
        rows = []
        for point in points:
            rows.append([point["part"], point["pin"], point["cell"],
                         "" if point["fanout"] is None else f"{point['fanout']:.0f}",
                         f"{point['slew']:.3f}", f"{point['delay']:.3f}", f"{point['time']:.3f}", point["edge"]])
        lines.append(rst_table(["part", "pin", "cell", "fanout", "slew (ns)", "delay (ns)", "time (ns)", "edge"], rows))
        capture = [point for point in points if point["part"] == "capture clock"][-1]
        launch = [point for point in points if point["part"] == "launch clock"][-1]
        data = [point for point in points if point["part"] == "data"][-1]
        lines.append(
            f"Times include the 5% OCV derates. The launch clock reaches the startpoint at {launch['time']:.3f} ns "
            f"and the data arrives at {data['time']:.3f} ns. The capture edge reaches the endpoint at "
            f"{capture['time']:.3f} ns, less {-terms['clock uncertainty']:.3f} ns of uncertainty and "
            f"{-terms['library setup time']:.3f} ns of setup time, with {terms['clock reconvergence pessimism']:.3f} ns "
            "of reconvergence pessimism given back.\n")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="build folder with final.odb")
    parser.add_argument("signoff", help="sign-off output folder of that layout (not read with --database-only)")
    parser.add_argument("checks", help="folder of the own checks' logs (not read with --database-only)")
    parser.add_argument("label", help="release label, such as 1.0")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--run", default="", help="the run that made the layout, for the text")
    parser.add_argument("--compare", nargs=4, metavar=("BUILD", "SIGNOFF", "CHECKS", "LABEL"),
                        help="a second release, printed beside the first")
    parser.add_argument("--compare-run", default="", help="the run that made the second layout")
    parser.add_argument("--slow-libs", required=True, help="Liberty files of the slow corner, space separated")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--instances", help="power table to read instead of SIGNOFF/power/instances.tsv")
    parser.add_argument("--database-only", action="store_true",
                        help="only the tables of the database: no power, own-check logs, SPEF or worst path")
    parser.add_argument("--database", default="final.odb",
                        help="database in each build folder, such as cts.odb (only with --database-only)")
    parser.add_argument("--work", required=True, help="scratch folder for the OpenROAD sessions")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    # The power table and sign-off's parasitics belong to final.odb.
    if arguments.database != "final.odb" and not arguments.database_only:
        fail("--database needs --database-only")
    slow_libs = arguments.slow_libs.split()
    sets = [(arguments.build, arguments.signoff, arguments.checks, arguments.label, arguments.run, arguments.instances)]
    if arguments.compare:
        sets.append((*arguments.compare, arguments.compare_run, None))
    if len({entry[3] for entry in sets}) != len(sets):
        fail("the two releases need different labels")
    results = []
    for build, signoff, checks, label, run, instances in sets:
        result = collect((build, signoff, checks, label), slow_libs, arguments.sdc, arguments.work,
                         arguments.threads, arguments.timeout, instances, arguments.database,
                         not arguments.database_only)
        result["run"] = run or f"the layout in {build}"
        results.append(result)

    # The command in the document leaves out the settings that do not change a figure.
    words = []
    skip = False
    for word in sys.argv[1:]:
        if skip:
            skip = False
            continue
        if word in ("--threads", "--timeout"):
            skip = True
            continue
        if word.startswith(("--threads=", "--timeout=")):
            continue
        if word == arguments.slow_libs:
            word = '"$SLOW_LIBS"'
        elif word == arguments.work:
            word = "$WORK"
        elif " " in word or not word:
            word = f"'{word}'"
        words.append(word)
    command = "python3 scripts/release_tables.py " + " ".join(words)
    write_document(results, arguments, command)
    for result in results:
        if result["signed_off"]:
            print(f"release_tables: {result['label']}: roles sum "
                  f"{1000.0 * sum(r[4] for r in result['roles'].values()):.3f} mW, "
                  f"instances total {1000.0 * result['power_total'][3]:.3f} mW, "
                  f"sign-off {result['figures']['power_mw']:.3f} mW")
        else:
            print(f"release_tables: {result['label']}: {result['database']}, {result['style']} tree, "
                  f"{sum(len(members) for members in result['units'].values())} core_clk sinks")
    print(f"release_tables: wrote {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        sys.exit(f"release_tables: FAIL  {error}")
