"""Flat gate-level netlist reader for the checks: instances, pins and drivers."""

import re

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c", "L_HI", "L_LO", "Z"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def pins_of(body):
    pins = {}
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pins
        found = re.compile(r"\.(\w+)\s*\(").match(body, start)
        if not found:
            position = start + 1
            continue
        depth = 1
        index = found.end()
        while depth and index < len(body):
            if body[index] == "\\":
                index = body.find(" ", index)
            elif body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
            index += 1
        pins[found.group(1)] = net_name(body[found.end():index - 1])
        position = index


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.alias = {}
        statement = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(([^;]*)\)\s*;", re.S)
        for found in statement.finditer(text):
            cell = found.group(1)
            if cell in KEYWORDS:
                continue
            name = net_name(found.group(2))
            pins = pins_of(found.group(3))
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                output = pin in OUTPUT_PINS or (pin == "pad" and "Out" in cell)
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in re.findall(r"assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]']+)\s*;", text):
            self.alias[net_name(left)] = net_name(right)

        # Bus assigns of the form  assign bus = { a, b, c };  most significant first
        for left, parts in re.findall(r"assign\s+([A-Za-z_]\w*)\s*=\s*\{([^}]*)\}\s*;", text):
            bits = [net_name(part) for part in parts.split(",")]
            for index, bit in enumerate(reversed(bits)):
                self.alias[f"{left}[{index}]"] = bit
        if not self.cells:
            raise RuntimeError(f"no instances found in {path}")

    def source(self, net):
        """The (instance, pin) that drives a net, through assigns; None for a port or constant."""
        seen = set()
        while net not in self.driver and net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return self.driver.get(net), net

    def pad_for_port(self, port):
        """The pad instance whose pad pin is on this port."""
        names = {port, self.alias.get(port)} | {left for left, right in self.alias.items() if right == port}
        names.discard(None)
        for inst, pins in self.pins.items():
            if pins.get("pad") in names:
                return inst
        return None
