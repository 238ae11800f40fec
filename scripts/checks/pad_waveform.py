#!/usr/bin/env python3
"""dec_clk output pad waveform at the pin, transistor level in ngspice"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CELL = "sg13g2_IOPadOut16mA"

# Corners of the kit's pad Liberty views
CORNERS = {
    "slow": {"liberty": "sg13g2_io_slow_1p08V_3p0V_125C.lib", "models": "mos_ss", "name": (1.08, 3.0, 125.0)},
    "typ": {"liberty": "sg13g2_io_typ_1p2V_3p3V_25C.lib", "models": "mos_tt", "name": (1.2, 3.3, 25.0)},
    "fast": {"liberty": "sg13g2_io_fast_1p32V_3p6V_m40C.lib", "models": "mos_ff", "name": (1.32, 3.6, -40.0)},
}

DIODE_MODELS = {"dantenna": ("darea", "dperim"), "dpantenna": ("dparea", "dpperim")}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def pairs(items):
    result = {}
    for item in items or []:
        corner, _, value = item.partition("=")
        result[corner] = value
    return result


def number_with_unit(text):
    scale = {"u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
    match = re.fullmatch(r"([-+0-9.eE]+)([a-zA-Z]*)", text)
    value = float(match.group(1))
    unit = match.group(2).lower().removesuffix("m")
    return value * scale.get(unit[:1], 1.0) if unit else value


# Liberty

def liberty_text(path):
    try:
        return Path(path).read_text()
    except OSError:
        fail(f"cannot read {path}")
        return None


def liberty_supplies(text):
    supplies = dict(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.]+)\s*\)", text))
    temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", text)
    if "vdd" not in supplies or "iovdd" not in supplies or not temperature:
        return None
    return float(supplies["vdd"]), float(supplies["iovdd"]), float(temperature.group(1))


def liberty_table(text, kind):
    start = text.find(f"cell ({CELL})")
    if start < 0:
        return None
    block = text[start:]
    pin = block.find("pin (pad)")
    match = re.search(kind + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                      r"\s*values\s*\(([^;]+)\);", block[pin:])
    if pin < 0 or not match:
        return None
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    return slews, loads, rows


def interpolate(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, u = bracket(slews, slew)
    j, v = bracket(loads, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


# Kit netlist

def pad_subcircuits(netlist, models_dir):
    """The pad's hierarchy from the kit netlist, with each diode as its junction capacitance."""
    bodies = {}
    name = None
    for line in netlist.read_text().splitlines():
        words = line.split()
        if words[:1] == [".subckt"]:
            name = words[1]
            bodies[name] = [line]
        elif name:
            bodies[name].append(line)
            if words[:1] == [".ends"]:
                name = None
    if CELL not in bodies:
        return None

    # Diodes as capacitors
    # The kit's diode models stop the transient (timestep too small in the antenna
    # diode's internal node) at every corner, so each diode stands here as its
    # zero-bias junction capacitance. Into a capacitive load the pin stays between
    # the rails, where these diodes do not conduct.
    diode_lib = (models_dir / "diodes.lib").read_text()
    capacitance = {}
    for model in ("darea", "dperim", "dparea", "dpperim"):
        match = re.search(r"\.MODEL\s+" + model + r"\s+D\s*\(([^)]*)\)", diode_lib, re.IGNORECASE)
        if not match:
            return None
        fields = dict(re.findall(r"(\w+)\s*=\s*([-+0-9.eE]+)", match.group(1)))
        capacitance[model] = float(fields.get("cj0", fields.get("cj", "0")))

    needed, queue = [], [CELL]
    lines = []
    while queue:
        current = queue.pop()
        if current in needed:
            continue
        needed.append(current)
        for line in bodies[current]:
            words = line.split()
            plain = [word for word in words if "=" not in word]
            if words and words[0][0] in "Xx" and plain[-1] in DIODE_MODELS:
                parameters = dict(word.split("=") for word in words if "=" in word)
                length = number_with_unit(parameters["l"]) * 1e6
                width = number_with_unit(parameters["w"]) * 1e6
                area_model, perimeter_model = DIODE_MODELS[plain[-1]]
                value = capacitance[area_model] * length * width + capacitance[perimeter_model] * (length + width) / 0.5
                lines.append(f"C{words[0][1:]} {plain[1]} {plain[2]} {value:.4e}")
                continue
            if words and words[0][0] in "Xx" and plain[-1] in bodies:
                queue.append(plain[-1])
            lines.append(line)
    return "\n".join(lines)


# Deck

def measures(cycles, settle, period, start, rise, width, vio, vdd, vih, vil):
    lines = []
    for cycle in range(settle + 1, cycles + 1):
        rise_start = start + (cycle - 1) * period
        fall_start = rise_start + rise + width
        lines += [
            f".meas tran in_rise_{cycle} WHEN v(c2p)={vdd / 2:.4f} RISE=1 TD={rise_start:.4f}n",
            f".meas tran in_fall_{cycle} WHEN v(c2p)={vdd / 2:.4f} FALL=1 TD={fall_start:.4f}n",
            f".meas tran rise_10_{cycle} WHEN v(pad)={0.1 * vio:.4f} RISE=1 TD={rise_start:.4f}n",
            f".meas tran rise_50_{cycle} WHEN v(pad)={0.5 * vio:.4f} RISE=1 TD={rise_start:.4f}n",
            f".meas tran rise_90_{cycle} WHEN v(pad)={0.9 * vio:.4f} RISE=1 TD={rise_start:.4f}n",
            f".meas tran rise_vih_{cycle} WHEN v(pad)={vih:.4f} RISE=1 TD={rise_start:.4f}n",
            f".meas tran fall_90_{cycle} WHEN v(pad)={0.9 * vio:.4f} FALL=1 TD={fall_start:.4f}n",
            f".meas tran fall_50_{cycle} WHEN v(pad)={0.5 * vio:.4f} FALL=1 TD={fall_start:.4f}n",
            f".meas tran fall_10_{cycle} WHEN v(pad)={0.1 * vio:.4f} FALL=1 TD={fall_start:.4f}n",
            f".meas tran fall_vil_{cycle} WHEN v(pad)={vil:.4f} FALL=1 TD={fall_start:.4f}n",
            f".meas tran peak_{cycle} MAX v(pad) FROM={rise_start:.4f}n TO={rise_start + period:.4f}n",
            f".meas tran trough_{cycle} MIN v(pad) FROM={fall_start:.4f}n TO={fall_start + period:.4f}n",
        ]
    return lines


def run_corner(corner, args, edges, work):
    setting = CORNERS[corner]
    text = liberty_text(args.liberty_dir / setting["liberty"])
    if text is None:
        return None
    supplies = liberty_supplies(text)
    if supplies is None:
        fail(f"{corner}: no vdd, iovdd or temperature in {setting['liberty']}")
        return None
    if any(abs(a - b) > 1e-6 for a, b in zip(supplies, setting["name"])):
        fail(f"{corner}: {setting['liberty']} states {supplies}, its name {setting['name']}")
        return None
    vdd, vio, temperature = supplies

    # Input edge from the layout
    # OpenSTA gives the slew between 20 and 80% (the standard cells' thresholds),
    # so the source's full ramp is that over 0.6.
    period = edges["period"]
    high = args.high_ns if args.high_ns else edges["high"]
    rise = edges["rise_slew"] / 0.6
    fall = edges["fall_slew"] / 0.6
    width = high - rise / 2 - fall / 2
    if width <= 0:
        fail(f"{corner}: high time {high:.3f} ns is shorter than its edges")
        return None
    start = 1.0
    stop = start + (args.cycles + 1) * period

    models = args.pdk_root / "ihp-sg13g2/libs.tech/ngspice/models"
    osdi = args.pdk_root / "ihp-sg13g2/libs.tech/ngspice/osdi"
    subcircuits = pad_subcircuits(args.pdk_root / "ihp-sg13g2/libs.ref/sg13g2_io/spice/sg13g2_io.spi", models)
    if subcircuits is None:
        fail(f"{corner}: no {CELL} or diode models in the kit")
        return None

    # The time step is 20 ps. At 5 ps the slow corner stopped (timestep too small in
    # the I/O supply's branch) at an input edge of the release 1.4 layout, and at
    # the typical and fast corners the 50% crossings moved by under 1 ps between
    # the two steps.
    deck = [
        f"* dec_clk pad {CELL} into {args.load_pf:g} pF, {corner} corner",
        f".lib {models}/cornerMOSlv.lib {setting['models']}",
        f".lib {models}/cornerMOShv.lib {setting['models']}",
        "",
        subcircuits,
        "",
        f".temp {temperature:g}",
        f"Vvdd vdd 0 {vdd}",
        "Vvss vss 0 0",
        f"Viovdd iovdd 0 {vio}",
        "Viovss iovss 0 0",
        f"Vc2p c2p 0 PULSE(0 {vdd} {start}n {rise:.4f}n {fall:.4f}n {width:.4f}n {period}n)",
        f"Xpad vss vdd iovss iovdd c2p pad {CELL}",
        f"Cboard pad 0 {args.load_pf:g}p",
        f".tran 20p {stop:.3f}n",
        *measures(args.cycles, args.settle, period, start, rise, width, vio, vdd, args.vih, args.vil),
        ".end",
        "",
    ]
    folder = work / corner
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "pad.cir").write_text("\n".join(deck))
    (folder / ".spiceinit").write_text(
        "".join(f"osdi {osdi}/{name}.osdi\n" for name in ("psp103", "psp103_nqs", "r3_cmc", "mosvar")))

    # One thread per run, because the shared machine is loaded.
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    with open(folder / "pad.log", "w") as log:
        status = subprocess.run(["ngspice", "-b", "pad.cir"], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                env=environment, timeout=args.timeout).returncode
    output = (folder / "pad.log").read_text(errors="replace")
    if status != 0 or "aborted" in output:
        fail(f"{corner}: ngspice stopped (see {folder / 'pad.log'})")
        return None
    values = {name: float(value) for name, value in
              re.findall(r"^(\w+)\s*=\s*([-+0-9.eE]+)", output, re.MULTILINE)}

    delay_tables = {kind: liberty_table(text, kind) for kind in ("cell_rise", "cell_fall")}
    if None in delay_tables.values():
        fail(f"{corner}: no {CELL} delay tables in {setting['liberty']}")
        return None
    return judge(corner, args, values, vio, period, edges, delay_tables)


def judge(corner, args, values, vio, period, edges, tables):
    result = {"vio": vio, "high_in": args.high_ns or edges["high"]}
    cycles = range(args.settle + 1, args.cycles + 1)
    rows = []
    for cycle in cycles:
        names = ["in_rise", "in_fall", "rise_10", "rise_50", "rise_90", "rise_vih",
                 "fall_90", "fall_50", "fall_10", "fall_vil", "peak", "trough"]
        # A pin that turns before 90% has no 10-90% time, and its swing is judged
        # by the peak and the VIH and VIL crossings instead.
        for name, level in (("rise_90", "peak"), ("fall_90", "trough")):
            if f"{name}_{cycle}" not in values and f"{level}_{cycle}" in values:
                values[f"{name}_{cycle}"] = None
        peak = values.get(f"peak_{cycle}")
        trough = values.get(f"trough_{cycle}")
        if peak is not None and peak < args.vih:
            fail(f"{corner} cycle {cycle}: the pin reaches {peak:.3f} V, under VIH {args.vih} V")
        if trough is not None and trough > args.vil:
            fail(f"{corner} cycle {cycle}: the pin falls to {trough:.3f} V, over VIL {args.vil} V")
        missing = [name for name in names if f"{name}_{cycle}" not in values]
        if missing:
            fail(f"{corner} cycle {cycle}: no measurement of {', '.join(missing)}")
            continue
        row = {name: values[f"{name}_{cycle}"] for name in names}
        for name in names:
            if name not in ("peak", "trough") and row[name] is not None:
                row[name] *= 1e9

        # Each pad edge must land before the same input edge of the next cycle
        rise_top = row["rise_90"] if row["rise_90"] is not None else row["rise_50"]
        fall_top = row["fall_90"] if row["fall_90"] is not None else row["in_fall"]
        if not (row["in_rise"] < row["rise_10"] < row["rise_50"] <= rise_top < row["in_rise"] + period):
            fail(f"{corner} cycle {cycle}: the pad rise does not reach 50% within the cycle")
            continue
        if not (row["in_fall"] <= fall_top < row["fall_50"] < row["fall_10"] < row["in_fall"] + period):
            fail(f"{corner} cycle {cycle}: the pad fall does not reach 50% within the cycle")
            continue
        if row["rise_vih"] > row["in_rise"] + period or row["fall_vil"] > row["in_fall"] + period:
            fail(f"{corner} cycle {cycle}: the pin crosses VIH or VIL a cycle late")
            continue
        rows.append(row)
    if len(rows) != len(cycles):
        return None

    def worst(key, pick):
        return pick(key(row) for row in rows)

    full_rise = all(row["rise_90"] is not None for row in rows)
    full_fall = all(row["fall_90"] is not None for row in rows)
    if not full_rise or not full_fall:
        print(f"NOTE  {corner}: the pin turns before 90% of its swing on "
              f"{'rising' if not full_rise else ''}{' and ' if not full_rise and not full_fall else ''}"
              f"{'falling' if not full_fall else ''} edges")
    result.update({
        "rise_time": worst(lambda row: row["rise_90"] - row["rise_10"], max) if full_rise else None,
        "fall_time": worst(lambda row: row["fall_10"] - row["fall_90"], max) if full_fall else None,
        "rise_delay": worst(lambda row: row["rise_50"] - row["in_rise"], max),
        "fall_delay": worst(lambda row: row["fall_50"] - row["in_fall"], max),
        "high": worst(lambda row: row["fall_50"] - row["rise_50"], min),
        "low": min(rows[i + 1]["rise_50"] - rows[i]["fall_50"] for i in range(len(rows) - 1)) if len(rows) > 1 else None,
        "peak": worst(lambda row: row["peak"], min),
        "trough": worst(lambda row: row["trough"], max),
    })
    result["duty"] = 100.0 * result["high"] / period
    result["peak_pct"] = 100.0 * result["peak"] / vio
    result["lib_rise"] = interpolate(tables["cell_rise"], edges["rise_slew"], args.load_pf)
    result["lib_fall"] = interpolate(tables["cell_fall"], edges["fall_slew"], args.load_pf)

    limit = args.min_high_pct / 100.0 * period
    if result["high"] < limit:
        fail(f"{corner}: high time at 50% {result['high']:.3f} ns, under {limit:.2f} ns")
    if result["low"] is not None and result["low"] < limit:
        fail(f"{corner}: low time at 50% {result['low']:.3f} ns, under {limit:.2f} ns")
    return result


def window_margins(path):
    try:
        text = Path(path).read_text()
    except OSError:
        return None
    match = re.search(r"margins ([-0-9.]+) \(setup\) and ([-0-9.]+) \(hold\)", text)
    return (float(match.group(1)), float(match.group(2))) if match else None


def read_edges(path):
    try:
        text = Path(path).read_text()
    except OSError:
        return None
    match = re.search(r"^pad_input \w+ period ([0-9.]+) high ([0-9.]+) rise_slew ([0-9.]+) fall_slew ([0-9.]+)",
                      text, re.MULTILINE)
    if not match:
        return None
    return dict(zip(("period", "high", "rise_slew", "fall_slew"), map(float, match.groups())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--pdk-root", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")))
    parser.add_argument("--liberty-dir", type=Path, default=Path("/opt/orfs/flow/platforms/ihp-sg13g2/lib"))
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--edges", action="append", metavar="CORNER=LOG",
                        help="pad_input.tcl log with the layout's edges at the pad input")
    parser.add_argument("--window", action="append", metavar="CORNER=LOG",
                        help="decision_window.tcl log with the Liberty margins of D - E")
    parser.add_argument("--load-pf", type=float, default=10.0)
    parser.add_argument("--high-ns", type=float, help="input high time in place of the layout's")
    parser.add_argument("--cycles", type=int, default=7)
    parser.add_argument("--settle", type=int, default=2)
    parser.add_argument("--vih", type=float, default=2.0)
    parser.add_argument("--vil", type=float, default=0.8)
    parser.add_argument("--min-high-pct", type=float, default=40.0)
    parser.add_argument("--timeout", type=float, default=900.0)
    args = parser.parse_args()

    edge_logs = pairs(args.edges)
    window_logs = pairs(args.window)
    results = {}
    for corner in args.corners.split(","):
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
            continue
        edges = read_edges(edge_logs.get(corner, ""))
        if edges is None:
            fail(f"{corner}: no pad input edges (pad_input.tcl log)")
            continue
        print(f"{corner}: input high {args.high_ns or edges['high']:.3f} ns of {edges['period']:.1f} ns, "
              f"slew {edges['rise_slew']:.3f} / {edges['fall_slew']:.3f} ns, load {args.load_pf:g} pF")
        try:
            result = run_corner(corner, args, edges, args.work)
        except subprocess.TimeoutExpired:
            fail(f"{corner}: ngspice ran over {args.timeout:.0f} s")
            result = None
        if result is None:
            continue
        results[corner] = result

        # Window at the controller
        # The data pads are the same cell, so a word edge moves by the rise or fall
        # delay change and the dec_clk edge by the rise delay change.
        rise_change = result["rise_delay"] - result["lib_rise"]
        fall_change = result["fall_delay"] - result["lib_fall"]
        result["setup_loss"] = max(rise_change, fall_change) - rise_change
        result["hold_loss"] = rise_change - min(rise_change, fall_change)
        if corner in ("slow", "fast"):
            margins = window_margins(window_logs.get(corner, ""))
            if margins is None:
                fail(f"{corner}: no decision window margins (decision_window.tcl log)")
                continue
            result["setup_margin"] = margins[0] - result["setup_loss"]
            result["hold_margin"] = margins[1] - result["hold_loss"]
            if result["setup_margin"] < 0 or result["hold_margin"] < 0:
                fail(f"{corner}: D - E margins {result['setup_margin']:.3f} (setup) and "
                     f"{result['hold_margin']:.3f} (hold) ns with the transistor-level pad delays")

    # Table
    if not results:
        print("\npad_waveform: FAIL")
        return 1
    print()
    print(f"{'':28}" + "".join(f"{corner:>10}" for corner in results))
    rows = [
        ("I/O supply (V)", "vio", "{:.2f}"),
        ("input high time (ns)", "high_in", "{:.3f}"),
        ("rise 10-90% (ns)", "rise_time", "{:.3f}"),
        ("fall 90-10% (ns)", "fall_time", "{:.3f}"),
        ("rise delay 50% (ns)", "rise_delay", "{:.3f}"),
        ("  Liberty (ns)", "lib_rise", "{:.3f}"),
        ("fall delay 50% (ns)", "fall_delay", "{:.3f}"),
        ("  Liberty (ns)", "lib_fall", "{:.3f}"),
        ("high time at 50% (ns)", "high", "{:.3f}"),
        ("low time at 50% (ns)", "low", "{:.3f}"),
        ("duty cycle (%)", "duty", "{:.1f}"),
        ("lowest peak (V)", "peak", "{:.3f}"),
        ("  of I/O supply (%)", "peak_pct", "{:.1f}"),
        ("highest trough (V)", "trough", "{:.3f}"),
        ("D - E setup margin (ns)", "setup_margin", "{:.3f}"),
        ("D - E hold margin (ns)", "hold_margin", "{:.3f}"),
    ]
    for label, key, form in rows:
        blank = "<90%" if key in ("rise_time", "fall_time") else "n/a"
        cells = [form.format(result[key]) if result.get(key) is not None else blank for result in results.values()]
        print(f"{label:28}" + "".join(f"{cell:>10}" for cell in cells))
    print()
    print(f"pad_waveform: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
