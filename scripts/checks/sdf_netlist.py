#!/usr/bin/env python3
"""Carries an SDF of the layout onto the final netlist as Verilator delays and timing checks.

Verilator ignores specify blocks and SDF, and Icarus runs no timing checks, so the
delays are written into run-time copies of the netlist and the cell models:

* each cell output gets an inertial rise and fall delay, the largest (slow) or
  smallest (fast) of the SDF's IOPATH values into that pin over its inputs;
* each INTERCONNECT delay becomes a delayed wire in front of its load pin, or,
  for a load that is a chip output, is added to the driving pad's delay;
* flip-flops, clock gates and the lockup latch get checkers with the SDF's setup,
  hold, recovery and removal limits, and each SRAM port one with the largest limit
  of each pin group; the read data gets the SDF's clock-to-output delay.

The first register of every synchroniser and every register of a reset synchroniser
sample an input that is asynchronous to their clock, so their checks are switched
off by instance. Any SDF cell, path or load that finds nothing in the netlist is
counted, and the run fails unless the cell is one of the listed physical cells.
"""

import argparse
import json
import os
import re
import sys

PHYSICAL = re.compile(r"^(sg13g2_(antennanp|fill_\d+|decap_\d+|Filler\d+|Corner|IOPad(Vdd|Vss|IOVdd|IOVss)|tiehi|tielo)"
                      r"|bondpad_70x70)$")
SYNCHRONISERS = {"bit_sync": ["stage1"], "reset_sync": ["stage1", "stage2"]}
FLOPS = re.compile(r"^sg13g2_s?dfrbpq?_\d$")


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


# SDF

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')


def parse_sdf(path):
    stack = [[]]
    with open(path) as handle:
        for token in TOKEN.findall(handle.read()):
            if token == "(":
                stack.append([])
            elif token == ")":
                done = stack.pop()
                stack[-1].append(done)
            else:
                stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][0] != "DELAYFILE":
        fail(f"{path} is not one DELAYFILE")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_path(path):
    """Splits an SDF path on unescaped dividers and returns (instance, pin)."""
    parts = re.split(r"(?<!\\)\.", path)
    if len(parts) == 1:
        return None, unescape(parts[0])
    return unescape(".".join(parts[:-1])), unescape(parts[-1])


def values(entry, pick):
    """The numbers of one SDF value list such as (0.1::0.2), reduced by pick."""
    numbers = []
    for item in entry:
        if isinstance(item, list):
            for text in item:
                numbers += [float(x) for x in str(text).split(":") if x != ""]
    return pick(numbers) if numbers else None


def port_name(spec):
    """The pin of a port spec: A, (posedge CLK) or (COND expr (posedge CLK))."""
    if isinstance(spec, str):
        return spec
    for item in reversed(spec):
        if isinstance(item, list):
            return port_name(item)
        if item not in ("posedge", "negedge", "COND"):
            return item
    return None


def bus_base(pin):
    found = re.match(r"^(\w+)\[(\d+)\]$", pin)
    return (found.group(1), int(found.group(2))) if found else (pin, None)


# Netlist

STATEMENT = re.compile(r"^\s*(\w+)\s+(#\s*\(.*?\)\s*)?(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)


def parse_pins(text):
    """Pin connections of one instance, in order, as (pin, expression)."""
    pins = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            break
        found = re.match(r"\.(\w+)\s*\(", text[start:])
        if not found:
            position = start + 1
            continue
        depth = 1
        index = start + found.end()
        while depth:
            if text[index] == "\\":
                while not text[index].isspace():
                    index += 1
            elif text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        pins.append([found.group(1), text[start + found.end():index - 1].strip()])
        position = index
    return pins


def concat_items(expression):
    """Bits of a concatenation, most significant first, or None."""
    expression = expression.strip()
    if not (expression.startswith("{") and expression.endswith("}")):
        return None
    items, current, index, body = [], "", 0, expression[1:-1]
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current += body[index:end] + " "
            index = end
            continue
        if char == ",":
            items.append(current.strip())
            current = ""
        else:
            current += char
        index += 1
    items.append(current.strip())
    return [item if not item.startswith("\\") else item + " " for item in items]


KEYWORDS = {"assign", "always", "always_latch", "always_comb", "if", "else", "posedge", "negedge", "or", "begin",
            "end", "case", "endcase", "default"}
IDENTIFIER = re.compile(r"\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*")


def read_templates(text):
    """Ports, local nets and statements of each cell model."""
    templates = {}
    for module in re.split(r"(?m)^(?=module )", text):
        header = re.match(r"module (\w+)\s*(\((.*?)\))?\s*;", module, re.S)
        if not header:
            continue
        body = module[header.end():module.rfind("endmodule")]
        body = re.sub(r"//[^\n]*", "", body)
        ports = {}
        for direction, name in re.findall(r"\b(input|output)\s+(?:wire\s+|reg\s+|logic\s+)?(\w+)", header.group(3) or ""):
            ports[name] = direction
        locals_ = {}
        statements = []
        for raw in re.split(r";(?![^()]*\))", body):
            statement = " ".join(raw.split())
            if not statement:
                continue
            declared = re.match(r"^(input|output|wire|reg|logic)\s+(\w+)$", statement)
            if declared:
                kind, name = declared.groups()
                if kind in ("input", "output"):
                    ports[name] = kind
                elif name not in ports:
                    locals_[name] = "reg" if kind in ("reg", "logic") else "wire"
                continue
            statement = re.sub(r"\bbegin\b|\bend\b", "", statement).strip()
            statements.append(statement + ";")
        templates[header.group(1)] = {"ports": ports, "locals": locals_, "statements": statements}
    return templates


def substitute(statement, mapping):
    def replace(found):
        word = found.group(0)
        if word in KEYWORDS or word[0].isdigit():
            return word
        return mapping.get(word, word)
    return IDENTIFIER.sub(replace, statement)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--corner", required=True, choices=["slow", "fast"])
    parser.add_argument("--rtl", required=True, help="RTL folder, for the synchroniser modules")
    parser.add_argument("--cells", required=True, help="cell models written by Yosys from Liberty")
    parser.add_argument("--extra-cells", required=True, help="clock gate and pad models")
    parser.add_argument("--out", required=True, help="folder for the annotated copies")
    parser.add_argument("--interconnect", choices=["fold", "wires"], default="fold",
                        help="wire delays onto each net's driver, or as a delayed wire before each load")
    args = parser.parse_args()

    for path in [args.netlist, args.sdf, args.cells, args.extra_cells]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.out, exist_ok=True)
    pick = max if args.corner == "slow" else min

    # Synchroniser registers, by module and register name
    sync_instances = []
    for module, registers in SYNCHRONISERS.items():
        path = os.path.join(args.rtl, f"{module}.sv")
        if not os.path.isfile(path):
            fail(f"missing {path}")
        text = open(path).read()
        for register in registers:
            if not re.search(rf"\b{register}\s*<=", text):
                fail(f"{module} has no register {register}")
        for source in os.listdir(args.rtl):
            for found in re.finditer(rf"^\s*{module}\b[^;]*?\b(u_\w+)\s*\(", open(os.path.join(args.rtl, source)).read(),
                                     re.M):
                sync_instances.append((module, found.group(1), registers))
    if not sync_instances:
        fail("no synchroniser instance found in the RTL")

    # SDF
    sdf = parse_sdf(args.sdf)
    header = {item[0]: item[1:] for item in sdf[1:] if isinstance(item, list) and item[0] != "CELL"}
    cells = [item for item in sdf[1:] if isinstance(item, list) and item[0] == "CELL"]
    out_delay = {}
    checks = {}
    interconnects = []
    cell_types = {}
    for cell in cells:
        fields = {item[0]: item[1:] for item in cell[1:] if isinstance(item, list)}
        celltype = fields["CELLTYPE"][0].strip('"')
        instance = unescape(fields["INSTANCE"][0]) if fields.get("INSTANCE") else None
        if instance is not None:
            cell_types[instance] = celltype
        for item in cell[1:]:
            if not isinstance(item, list):
                continue
            if item[0] == "DELAY":
                for block in item[1:]:
                    for entry in block[1:]:
                        while entry[0] == "COND":
                            entry = next(part for part in entry[2:] if isinstance(part, list))
                        if entry[0] == "IOPATH":
                            # An empty or zero value (the flip-flops' RESET_B to Q) is no delay to take
                            rise = values(entry[3:4], pick)
                            fall = values(entry[4:5], pick) if len(entry) > 4 else rise
                            rise = None if rise is not None and rise <= 0.0 else rise
                            fall = None if fall is not None and fall <= 0.0 else fall
                            rise = fall if rise is None else rise
                            fall = rise if fall is None else fall
                            pin = port_name(entry[2])
                            key = (instance, bus_base(pin)[0])
                            if rise is not None:
                                out_delay[key] = [rise, fall] if key not in out_delay else \
                                    [pick(out_delay[key][0], rise), pick(out_delay[key][1], fall)]
                        elif entry[0] == "INTERCONNECT":
                            interconnects.append((entry[1], entry[2], values(entry[3:], pick)))
                        else:
                            fail(f"unread delay entry {entry[0]} of {instance}")
            elif item[0] == "TIMINGCHECK":
                for entry in item[1:]:
                    kind = entry[0]
                    if kind == "WIDTH":
                        continue
                    if kind not in ("SETUP", "HOLD", "RECOVERY", "REMOVAL"):
                        fail(f"unread timing check {kind} of {instance}")
                    data = bus_base(port_name(entry[1]))[0]
                    reference = port_name(entry[2])
                    value = values(entry[3:], max)
                    key = (instance, kind, data, reference)
                    if value is not None:
                        checks[key] = value if key not in checks else max(checks[key], value)

    # Netlist
    text = open(args.netlist).read()
    found = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*)^endmodule", text, re.M | re.S)
    if not found:
        fail(f"no module in {args.netlist}")
    body = found.group(3)
    statements = body.split(";")
    instances = {}
    order = []
    for index, statement in enumerate(statements):
        parsed = STATEMENT.match(statement)
        if not parsed or parsed.group(1) in ("input", "output", "wire", "assign", "inout", "reg"):
            continue
        name = parsed.group(3).strip()
        name = name[1:] if name.startswith("\\") else name
        instances[name] = {"type": parsed.group(1), "pins": parse_pins(parsed.group(4)), "index": index,
                           "params": {}}
        order.append(name)

    counts = {"sdf_cells": len(cells) - 1, "sdf_cells_matched": 0, "sdf_iopaths": len(out_delay),
              "iopaths_applied": 0, "interconnects": len(interconnects), "interconnects_applied": 0,
              "interconnects_physical": 0, "checks": len(checks), "checks_applied": 0,
              "checks_off_synchroniser": 0, "unmatched": []}
    counts["sdf_cells_matched"] = sum(1 for name in cell_types if name in instances)
    for name in cell_types:
        if name not in instances:
            counts["unmatched"].append(f"cell {name} ({cell_types[name]}) not in the netlist")
    counts["netlist_instances"] = len(instances)
    counts["netlist_without_sdf"] = sorted({instances[name]["type"] for name in instances if name not in cell_types})
    for celltype in counts["netlist_without_sdf"]:
        if not PHYSICAL.match(celltype):
            counts["unmatched"].append(f"cell type {celltype} has instances without an SDF entry")

    # Output delays
    sram_outputs = {}
    for (name, pin), value in out_delay.items():
        if name not in instances:
            continue
        if instances[name]["type"].startswith("RM_IHPSG13"):
            sram_outputs[(name, pin)] = value
        else:
            instances[name]["params"][f"DELAY_{pin}"] = value
        counts["iopaths_applied"] += 1

    # Interconnect
    wires = []
    folded = {}
    for source, load, value in interconnects:
        if value is None:
            counts["unmatched"].append(f"interconnect {source} -> {load} has no value")
            continue
        instance, pin = split_path(load)
        if instance is None:
            driver, driver_pin = split_path(source)
            key = f"DELAY_{driver_pin}"
            if driver in instances and key in instances[driver]["params"]:
                instances[driver]["params"][key] = [edge + value for edge in instances[driver]["params"][key]]
                counts["interconnects_applied"] += 1
            else:
                counts["unmatched"].append(f"interconnect {source} -> output {load} has no driver delay")
            continue
        if instance not in instances:
            # Bond pads carry no function, so the logical netlist leaves them out
            if instance.startswith("IO_BOND_"):
                counts["interconnects_physical"] += 1
            else:
                counts["unmatched"].append(f"interconnect load {load} not in the netlist")
            continue
        record = instances[instance]
        if PHYSICAL.match(record["type"]):
            counts["interconnects_physical"] += 1
            continue
        base, bit = bus_base(pin)
        connection = next((entry for entry in record["pins"] if entry[0] == base), None)
        if connection is None:
            counts["unmatched"].append(f"interconnect load {load}: no pin {base}")
            continue

        # A net's wire delay goes onto its driver, the largest of its loads' at
        # the slow corner and the smallest at the fast one
        driver, driver_pin = split_path(source)
        if driver is not None and driver in instances and args.interconnect == "fold":
            if instances[driver]["type"] in ("sg13g2_tielo", "sg13g2_tiehi"):
                counts["interconnects_applied"] += 1
                continue
            key = (driver, bus_base(driver_pin)[0])
            folded[key] = value if key not in folded else pick(folded[key], value)
            counts["interconnects_applied"] += 1
            continue
        if round(value, 3) <= 0.0:
            counts["interconnects_applied"] += 1
            continue
        wire = f"sdf_wire_{len(wires)}"
        if bit is None:
            wires.append((wire, connection[1], value))
            connection[1] = wire
        else:
            items = concat_items(connection[1])
            if items is None or bit >= len(items):
                counts["unmatched"].append(f"interconnect load {load}: bus connection not split")
                continue
            wires.append((wire, items[len(items) - 1 - bit], value))
            items[len(items) - 1 - bit] = wire
            connection[1] = "{" + ", ".join(items) + "}"
        counts["interconnects_applied"] += 1

    for (driver, driver_pin), value in folded.items():
        if (driver, driver_pin) in sram_outputs:
            sram_outputs[(driver, driver_pin)] = [edge + value for edge in sram_outputs[(driver, driver_pin)]]
        elif f"DELAY_{driver_pin}" in instances[driver]["params"]:
            key = f"DELAY_{driver_pin}"
            instances[driver]["params"][key] = [edge + value for edge in instances[driver]["params"][key]]
        else:
            counts["unmatched"].append(f"wire delay of {driver}.{driver_pin} has no cell delay to join")
    counts["interconnect_nets_folded"] = len(folded)

    # Checks, less the synchronisers
    def synchroniser_register(name):
        for module, instance, registers in sync_instances:
            for register in registers:
                if re.search(rf"(^|\.){instance}(\[\d+\])?\.{register}(\$|\b)", name) or \
                        re.search(rf"\.{instance}\.{register}\b", name):
                    return True
        return False

    tie_nets = set()
    for record in instances.values():
        if record["type"] in ("sg13g2_tielo", "sg13g2_tiehi"):
            tie_nets.update(expression.strip() for pin, expression in record["pins"])
    counts["checks_sram_bist_tied"] = 0
    off = []
    sram_checks = {}
    for (name, kind, data, reference), value in checks.items():
        if name not in instances:
            counts["unmatched"].append(f"check {kind} {data} of {name} not in the netlist")
            continue
        record = instances[name]
        if record["type"].startswith("RM_IHPSG13") and "_BIST_" in data:
            # The BIST inputs must be tied, so they never change and need no checker
            expression = next((entry[1] for entry in record["pins"] if entry[0] == data), "")
            bits = concat_items(expression) or [expression]
            wire_source = {wire: source.strip() for wire, source, value in wires}
            if all(wire_source.get(bit.strip(), bit.strip()) in tie_nets for bit in bits):
                counts["checks_sram_bist_tied"] += 1
            else:
                counts["unmatched"].append(f"check {kind} {data} of {name}: BIST pin not tied")
            continue
        if record["type"].startswith("RM_IHPSG13"):
            port = reference[0]
            sram_checks.setdefault((name, port), {})[f"{kind}_{data[2:]}"] = value
            counts["checks_applied"] += 1
            continue
        if synchroniser_register(name):
            if name not in off:
                off.append(name)
            counts["checks_off_synchroniser"] += 1
            continue
        record["params"][f"{kind}_{data}"] = value
        counts["checks_applied"] += 1
    flops = [name for name in instances if FLOPS.match(instances[name]["type"])]
    counts["flops"] = len(flops)
    counts["flops_checked"] = sum(1 for name in flops if any(key.startswith("SETUP_") for key in instances[name]["params"]))
    counts["synchroniser_registers_off"] = len(off)
    counts["synchroniser_instances"] = len(sync_instances)
    for name in flops:
        if name not in off and not any(key.startswith("SETUP_D") for key in instances[name]["params"]):
            counts["unmatched"].append(f"flip-flop {name} has no setup check")

    # Cell templates
    templates = {}
    for source in (args.cells, args.extra_cells):
        for name, template in read_templates(open(source).read()).items():
            templates.setdefault(name, template)

    # Flat netlist: each cell's own statements in place of its instance, with
    # the instance's delay on every output, so that no module is specialised
    def ns(value):
        return f"{max(0, int(round(value * 1000.0))) / 1000.0:.3f}"

    def rise_fall(delay):
        return f"{ns(delay[0])}, {ns(delay[1])}"

    def limit(value):
        return str(int(round(value * 1000.0))) if value is not None else "-100000"

    declarations = []
    extra = []
    inlined = 0
    for number, name in enumerate(order):
        record = instances[name]
        index = record["index"]
        celltype = record["type"]
        escaped = f"\\{name} " if not re.match(r"^[A-Za-z_]\w*$", name) else name
        connections = {pin: expression for pin, expression in record["pins"]}
        template = templates.get(celltype)
        if template is None or celltype.startswith("RM_IHPSG13") or not template["statements"]:
            pins = []
            for pin, expression in record["pins"]:
                key = (name, pin)
                if key in sram_outputs:
                    wire = f"sdf_sram_{len(extra)}"
                    declarations.append(f"wire [31:0] {wire};")
                    extra.append(f"assign #({rise_fall(sram_outputs[key])}) {expression} = {wire} ;")
                    expression = wire
                pins.append(f".{pin}({expression} )")
            statements[index] = f"\n {celltype} {escaped} (" + ",\n    ".join(pins) + ")"
            continue
        prefix = f"sdf_c{number}_"
        mapping = {}
        for pin, direction in template["ports"].items():
            expression = connections.get(pin, "").strip()
            if direction == "input":
                if not expression:
                    expression = "1'b0"
                mapping[pin] = expression + " " if expression.startswith("\\") else (
                    expression if re.match(r"^[\w\[\]']+$", expression) else f"({expression})")
            else:
                if not expression:
                    expression = prefix + pin
                    declarations.append(f"wire {expression};")
                mapping[pin] = expression + " " if expression.startswith("\\") else expression
        for local, kind in template["locals"].items():
            mapping[local] = prefix + local
            declarations.append(f"{kind} {prefix}{local};")
        body = []
        for statement in template["statements"]:
            output = re.match(r"^assign (\w+) = ", statement)
            if output and output.group(1) in template["ports"] and template["ports"][output.group(1)] == "output":
                delay = record["params"].get(f"DELAY_{output.group(1)}")
                text_out = substitute(statement, mapping)
                if delay is not None and celltype.startswith("sg13g2_IOPadOut"):
                    # An output pad into the board's load takes about 4.4 ns at the slow corner, which is
                    # longer than the dec_clk pulse that reaches it (4.36 ns, from the core_clk input pad's
                    # rise and fall). An inertial delay would swallow the pulse, so the pad delays each
                    # edge as it comes (transport).
                    target, source = re.match(r"^assign (.+?) = (.+);$", text_out).groups()
                    body.append(f"reg {prefix}edge;")
                    body.append(f"always @({source}) if (({source}) === 1'b1) {prefix}edge <= #({ns(delay[0])}) 1'b1; "
                                f"else {prefix}edge <= #({ns(delay[1])}) ({source});")
                    body.append(f"assign {target} = {prefix}edge;")
                elif delay is not None:
                    text_out = text_out.replace("assign ", f"assign #({rise_fall(delay)}) ", 1)
                    body.append(text_out)
                else:
                    body.append(text_out)
            else:
                body.append(substitute(statement, mapping))
        checked = {key: value for key, value in record["params"].items() if not key.startswith("DELAY_")}
        if checked:
            data = "GATE" if "GATE" in template["ports"] else "D"
            clock = "GATE_N" if "GATE_N" in template["ports"] else "CLK"
            ports = {"CLK": mapping[clock], "D": mapping[data],
                     "SCD": mapping.get("SCD", "1'b0"), "SCE": mapping.get("SCE", "1'b0"),
                     "RESET_B": mapping.get("RESET_B", "1'b1")}
            limits = {"SETUP_D": checked.get(f"SETUP_{data}"), "HOLD_D": checked.get(f"HOLD_{data}"),
                      "SETUP_SCD": checked.get("SETUP_SCD"), "HOLD_SCD": checked.get("HOLD_SCD"),
                      "SETUP_SCE": checked.get("SETUP_SCE"), "HOLD_SCE": checked.get("HOLD_SCE"),
                      "RECOVERY": checked.get("RECOVERY_RESET_B"), "REMOVAL": checked.get("REMOVAL_RESET_B")}
            unknown = set(checked) - {f"SETUP_{data}", f"HOLD_{data}", "SETUP_SCD", "HOLD_SCD", "SETUP_SCE",
                                      "HOLD_SCE", "RECOVERY_RESET_B", "REMOVAL_RESET_B"}
            for key in unknown:
                counts["unmatched"].append(f"check {key} of {name} ({celltype}) has no checker")
            body.append(f"flop_check {prefix}check (" + ", ".join(
                [f".{port}({expression})" for port, expression in ports.items()] +
                [f".{key}({limit(value)})" for key, value in limits.items()]) + ");")
            counts["checkers"] = counts.get("checkers", 0) + 1
        # The closing declaration takes the semicolon that ends the instance
        statements[index] = f"\n // {celltype} {name}\n " + "\n ".join(body) + f"\n wire {prefix}end"
        inlined += 1
    counts["inlined_cells"] = inlined
    for (name, port), limits in sorted(sram_checks.items()):
        record = instances[name]
        pins = {pin: expression for pin, expression in record["pins"]}

        def pin(suffix, port=port, pins=pins):
            return pins.get(f"{port}_{suffix}", "1'b0") + " "
        escaped = f"\\{name}.sdf_check_{port} "
        groups = ("MEN", "WEN", "REN", "ADDR", "DIN", "BM")
        extra.append(f"sram_port_check {escaped} (.CLK({pin('CLK')}), .MEN({pin('MEN')}), "
                     f".WEN({pin('WEN')}), .REN({pin('REN')}), .ADDR({pin('ADDR')}), .DIN({pin('DIN')}), "
                     f".BM({pin('BM')}), " + ", ".join(
                         f".{kind}_{group}({limit(limits.get(f'{kind}_{group}'))})"
                         for group in groups for kind in ("SETUP", "HOLD")) + ");")
        counts["checkers"] = counts.get("checkers", 0) + 1
    for wire, source, value in wires:
        declarations.append(f"wire {wire};")
        extra.append(f"assign #({ns(value)}) {wire} = {source} ;")
    new_body = ";".join(statements)
    netlist_out = os.path.join(args.out, "netlist_sdf.v")
    with open(netlist_out, "w") as handle:
        handle.write(f"// Generated by scripts/checks/sdf_netlist.py from {args.netlist} and {args.sdf}\n")
        handle.write(text[:found.start(3)])
        handle.write("\n" + "\n".join(declarations) + "\n")
        handle.write(new_body)
        handle.write("\n" + "\n".join(extra) + "\n")
        handle.write(text[found.end(3):])

    counts["corner"] = args.corner
    counts["sdf_corner"] = " ".join(str(x) for x in header.get("TEMPERATURE", []))
    counts["sdf_voltage"] = " ".join(str(x) for x in header.get("VOLTAGE", []))
    counts["delayed_wires"] = len(wires)
    counts["checks_off_instances"] = off
    counts.setdefault("checkers", 0)  # a netlist without registers has none
    with open(os.path.join(args.out, "annotation.json"), "w") as handle:
        json.dump(counts, handle, indent=1)
    for key in ("sdf_cells", "sdf_cells_matched", "netlist_instances", "sdf_iopaths", "iopaths_applied",
                "interconnects", "interconnects_applied", "interconnects_physical", "interconnect_nets_folded", "delayed_wires", "checks",
                "checks_applied", "checks_sram_bist_tied", "flops", "flops_checked", "synchroniser_instances", "synchroniser_registers_off",
                "checks_off_synchroniser", "inlined_cells", "checkers"):
        print(f"annotation {key} {counts[key]}")
    print(f"annotation physical cell types without SDF: {' '.join(counts['netlist_without_sdf'])}")
    print(f"annotation SDF {counts['sdf_voltage']} V {counts['sdf_corner']} C, corner {args.corner}")
    for line in counts["unmatched"][:20]:
        print(f"FAIL  {line}")
    print(f"annotation unmatched {len(counts['unmatched'])}")
    sys.exit(1 if counts["unmatched"] else 0)


if __name__ == "__main__":
    main()
