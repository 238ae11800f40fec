#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design, run by openroad -python."""

import argparse
import csv
import os
import sys

import odb

TARGET_UTILISATION = 0.52
UTILISATION_TOLERANCE = 0.005
PLACED_UTILISATION_LIMIT = 0.70
KEEPOUT_RATIO = 0.316
PIN_CHANNEL_UM = 60.0
EAST_COLUMN_UM = 150.0
EDGE_CLEARANCE_UM = 60.0
ALLOWED_ORIENTATIONS = {"R0", "MX", "MY", "R180"}
PIN_EDGE_AT_BOTTOM = {"R0", "MY"}
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SCAN_CHAINS = 4
CHAIN_BALANCE = 0.01
SPARE_PREFIX = "spare_"

failures = []


def report(item, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item:34s} {detail}")
    if not ok:
        failures.append(item)


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no database {path}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"cannot read {path}")
    return db, db.getChip().getBlock()


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area_of(block):
    std = 0.0
    macro = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = block.dbuToMicrons(master.getWidth()) * block.dbuToMicrons(master.getHeight())
        if master.getType().startswith("CORE"):
            std += area
        elif master.getType() == "BLOCK":
            macro += area
    return std, macro


def expected_keepout(block):
    core = rect(block.getCoreArea())
    width = block.dbuToMicrons(core[2] - core[0])
    height = block.dbuToMicrons(core[3] - core[1])
    return core, width, height, KEEPOUT_RATIO * width, KEEPOUT_RATIO * height


def find_keepout(block):
    """The hard placement blockage at the core's north-east corner."""
    core = rect(block.getCoreArea())
    for blockage in block.getBlockages():
        if blockage.isSoft() or blockage.getInstance() is not None:
            continue
        box = rect(blockage.getBBox())
        if box[2] == core[2] and box[3] == core[3]:
            return box
    return None


def utilisation(block, keepout):
    std, macro = area_of(block)
    core = rect(block.getCoreArea())
    core_area = block.dbuToMicrons(core[2] - core[0]) * block.dbuToMicrons(core[3] - core[1])
    keepout_area = block.dbuToMicrons(keepout[2] - keepout[0]) * block.dbuToMicrons(keepout[3] - keepout[1])
    return (std + macro) / (core_area - keepout_area), (std + macro) / core_area


def check_floorplan_utilisation(block):
    keepout = find_keepout(block)
    if keepout is None:
        report("floorplan utilisation", False, "no keep-out blockage in the floorplan database")
        return
    fraction, whole = utilisation(block, keepout)
    die = block.dbuToMicrons(block.getDieArea().dx())
    ok = abs(fraction - TARGET_UTILISATION) <= UTILISATION_TOLERANCE
    report("floorplan utilisation", ok,
           f"{fraction:.4f} over core less keep-out ({TARGET_UTILISATION:.3f} +/- {UTILISATION_TOLERANCE:.3f}), "
           f"{whole:.4f} over whole core, die {die:.0f} um")


def check_keepout(block, tech):
    _, _, _, side_x, side_y = expected_keepout(block)
    keepout = find_keepout(block)
    if keepout is None:
        report("keep-out blockage", False, "no hard blockage at the core's north-east corner")
        return None
    got_x = block.dbuToMicrons(keepout[2] - keepout[0])
    got_y = block.dbuToMicrons(keepout[3] - keepout[1])
    row = 3.78
    ok = side_x <= got_x <= side_x + row and side_y <= got_y <= side_y + row
    report("keep-out size", ok,
           f"{got_x:.2f} x {got_y:.2f} um, 0.316 x core side is {side_x:.2f} x {side_y:.2f} um")

    cells = [inst.getName() for inst in block.getInsts()
             if inst.getPlacementStatus() != "NONE" and overlaps(rect(inst.getBBox()), keepout)]
    report("keep-out cells", not cells, f"{len(cells)} instances inside {cells[:5]}")

    rows = [row.getName() for row in block.getRows() if overlaps(rect(row.getBBox()), keepout)]
    report("keep-out rows", not rows, f"{len(rows)} rows inside")

    layers = {tech.findLayer(name) for name in SIGNAL_LAYERS}
    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    on_layers = via.getBottomLayer() in layers or via.getTopLayer() in layers
                else:
                    on_layers = box.getTechLayer() in layers
                if on_layers and overlaps(rect(box), keepout):
                    shapes += 1
        wire = net.getWire()
        if wire is not None:
            box = wire.getBBox()
            if box is not None and overlaps(rect(box), keepout):
                shapes += 1
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() in layers and overlaps(rect(box), keepout):
                    shapes += 1
    report("keep-out Metal1-Metal5 shapes", shapes == 0, f"{shapes} wires, vias or pins inside")

    obstructed = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if rect(box) == keepout:
            obstructed.add(box.getTechLayer().getName())
    missing = [name for name in SIGNAL_LAYERS if name not in obstructed]
    report("keep-out routing obstructions", not missing, f"missing on {missing}" if missing else "Metal1 to Metal5")
    return keepout


def pad_cell(block, name):
    for candidate in (name, name + ".u_cell", name + "/u_cell"):
        inst = block.findInst(candidate)
        if inst is not None:
            return inst
    return None


def pad_side(block, inst):
    die = rect(block.getDieArea())
    box = rect(inst.getBBox())
    distances = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


def check_pads(block, table_path, keepout):
    with open(table_path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or set(rows[0]) != {"side", "position", "instance", "cell", "signal"}:
        raise RuntimeError(f"{table_path}: unexpected columns")

    listed = set()
    sides = {"north": [], "south": [], "east": [], "west": []}
    problems = []
    for row in rows:
        inst = pad_cell(block, row["instance"])
        if inst is None:
            problems.append(f"{row['instance']} missing")
            continue
        listed.add(inst.getName())
        if inst.getMaster().getName() != row["cell"]:
            problems.append(f"{row['instance']} is {inst.getMaster().getName()}")
        side = pad_side(block, inst)
        if side != row["side"]:
            problems.append(f"{row['instance']} on {side}, table says {row['side']}")
        sides[row["side"]].append((int(row["position"]), row["instance"], inst, row["signal"]))
    report("pad cells and sides", not problems, "; ".join(problems[:6]) or f"{len(rows)} pads as listed")

    unlisted = [inst.getName() for inst in block.getInsts()
                if inst.getMaster().getName().startswith("sg13g2_IOPad") and inst.getName() not in listed]
    report("pads outside the table", not unlisted, f"{unlisted[:5]}" if unlisted else "none")

    for side, entries in sides.items():
        vertical = side in ("east", "west")
        by_table = [name for _, name, _, _ in sorted(entries)]
        by_layout = [name for name, inst in sorted(
            ((name, inst) for _, name, inst, _ in entries),
            key=lambda item: item[1].getBBox().yMin() if vertical else item[1].getBBox().xMin())]
        mismatch = [f"{a}/{b}" for a, b in zip(by_table, by_layout) if a != b]
        report(f"pad order {side}", not mismatch,
               f"{len(entries)} pads in table order" if not mismatch
               else f"layout differs from table at {mismatch[:4]}")

    if keepout is not None:
        facing = []
        for side, entries in sides.items():
            for _, name, inst, signal in entries:
                box = rect(inst.getBBox())
                if side == "north" and (box[0] + box[2]) / 2 > keepout[0] and signal:
                    facing.append(name)
                if side == "east" and (box[1] + box[3]) / 2 > keepout[1] and signal:
                    facing.append(name)
        report("signal pads facing keep-out", not facing, f"{facing}" if facing else "none")


def check_macros(block, keepout):
    core = rect(block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    report("macro count", len(macros) == 6, f"{len(macros)} SRAMs")
    channel = block.micronsToDbu(PIN_CHANNEL_UM)
    obstacles = [(inst.getName(), rect(inst.getBBox())) for inst in macros]
    if keepout is not None:
        obstacles.append(("keep-out", keepout))
    fronts = []
    for inst in macros:
        name = inst.getName()
        box = rect(inst.getBBox())
        orient = inst.getOrient()
        width = box[2] - box[0]
        height = box[3] - box[1]
        report(f"orientation {name}", orient in ALLOWED_ORIENTATIONS and width > height,
               f"{orient}, {block.dbuToMicrons(width):.1f} x {block.dbuToMicrons(height):.1f} um")

        status = inst.getPlacementStatus()
        report(f"placement {name}", status in ("FIRM", "LOCKED", "COVER") and
               core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
               f"{status}, inside core")

        west = block.dbuToMicrons(box[0] - core[0])
        south = block.dbuToMicrons(box[1] - core[1])
        north = block.dbuToMicrons(core[3] - box[3])
        east = block.dbuToMicrons(core[2] - box[2])
        ok = min(west, south, north) >= EDGE_CLEARANCE_UM and east >= EAST_COLUMN_UM
        report(f"pad-edge distances {name}", ok,
               f"west {west:.1f}, south {south:.1f}, north {north:.1f}, east {east:.1f} um "
               f"(at least {EDGE_CLEARANCE_UM:.0f}, east {EAST_COLUMN_UM:.0f})")

        if orient in PIN_EDGE_AT_BOTTOM:
            front = (box[0], box[1] - channel, box[2], box[1])
        else:
            front = (box[0], box[3], box[2], box[3] + channel)
        blocked = [other for other, other_box in obstacles if other != name and overlaps(front, other_box)]
        outside = front[1] < core[1] or front[3] > core[3]
        report(f"pin channel {name}", not blocked and not outside,
               f"{PIN_CHANNEL_UM:.0f} um in front of the {'bottom' if orient in PIN_EDGE_AT_BOTTOM else 'top'} "
               f"edge{' blocked by ' + str(blocked) if blocked else ''}{' leaves the core' if outside else ''}")
        fronts.append((name, front))

    shared = [f"{a}/{b}" for i, (a, fa) in enumerate(fronts) for b, fb in fronts[i + 1:] if overlaps(fa, fb)]
    report("pin channels of their own", not shared, f"{shared}" if shared else "no two overlap")


def check_routing_layers(block, tech):
    low = block.getMinRoutingLayer()
    high = block.getMaxRoutingLayer()
    metal1 = tech.findLayer("Metal1").getRoutingLevel()
    metal5 = tech.findLayer("Metal5").getRoutingLevel()
    report("signal routing layers", metal1 <= low <= high == metal5,
           f"levels {low} to {high}, Metal1 is {metal1}, Metal5 is {metal5}")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def chain_step(net, visited, scan_out):
    """The next scan element behind the net and any repair buffers, or the scan_out pad."""
    nets = [net]
    seen = set()
    while nets:
        current = nets.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if inst == scan_out and pin == "c2p":
                return inst
            if inst.getName() in visited:
                continue
            if pin == "SCD" and master.startswith("sg13g2_sdf"):
                return inst
            if pin == "D" and master.startswith("sg13g2_dllrq"):
                return inst
            gate_input = master.startswith("sg13g2_and2") and pin == "A"
            if master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate") or gate_input:
                output = inst.findITerm("X")
                if output is not None and output.getNet() is not None:
                    nets.append(output.getNet())
    return None


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def gated_by(scan_out, test_mode):
    """The AND in front of the scan_out pad, behind any repair buffers, with test_mode on B."""
    net = scan_out.findITerm("c2p").getNet()
    while net is not None:
        driver = net_driver(net)
        if driver is None:
            return None
        master = driver.getMaster().getName()
        if master.startswith("sg13g2_and2"):
            enable = driver.findITerm("B").getNet()
            # test_mode may reach B through the buffers of its own repair
            while enable is not None and enable.getName() != test_mode.getName():
                source = net_driver(enable)
                if source is None or not source.getMaster().getName().startswith("sg13g2_buf_"):
                    return None
                enable = source.findITerm("A").getNet()
            return driver if enable is not None else None
        if not (master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")):
            return None
        net = driver.findITerm("A").getNet()
    return None


def check_chains(block, table_path):
    with open(table_path, newline="") as handle:
        rows = {row["signal"]: row for row in csv.DictReader(handle) if row["signal"]}
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("sg13g2_sdf") and not inst.getName().startswith(SPARE_PREFIX)}
    spare_flops = [inst for inst in block.getInsts()
                   if inst.getMaster().getName().startswith("sg13g2_sdf") and inst.getName().startswith(SPARE_PREFIX)]
    lengths = []
    stitch_um = 0.0
    dbu = block.getDbUnitsPerMicron()
    chained = set()
    complete = 0
    test_mode_pad = pad_cell(block, rows["test_mode"]["instance"])
    test_mode = test_mode_pad.findITerm("p2c").getNet() if test_mode_pad is not None else None
    if test_mode is None:
        raise RuntimeError("no test_mode pad net")
    for chain in range(SCAN_CHAINS):
        scan_in = pad_cell(block, rows[f"scan_in[{chain}]"]["instance"])
        scan_out = pad_cell(block, rows[f"scan_out[{chain}]"]["instance"])
        if scan_in is None or scan_out is None:
            report(f"scan chain {chain}", False, "scan pads missing")
            continue
        net = scan_in.findITerm("p2c").getNet()
        reached = False
        length = 0
        latches = 0
        domains = []
        last = None
        visited = set()
        point = centre(scan_in)
        while net is not None:
            element = chain_step(net, visited, scan_out)
            if element is None:
                break
            stitch_um += manhattan(point, centre(element)) / dbu
            point = centre(element)
            if element == scan_out:
                reached = True
                break
            visited.add(element.getName())
            if element.getMaster().getName().startswith("sg13g2_dllrq"):
                latches += 1
            else:
                length += 1
                chained.add(element.getName())
                domain = odb.dbStringProperty.find(element, "scan_domain")
                name = domain.getValue() if domain is not None else "?"
                if not domains or domains[-1] != name:
                    domains.append(name)
                last = element
            net = element.findITerm("Q").getNet()
        first_stage = last is not None and odb.dbStringProperty.find(last, "scan_first_stage") is not None
        gate = gated_by(scan_out, test_mode)
        ok = reached and length > 0 and not first_stage and latches == len(domains) - 1 and gate is not None
        complete += ok
        lengths.append(length)
        report(f"scan chain {chain}", ok,
               f"{length} flops, {latches} lockup latches, domains {domains}, "
               f"{'reaches' if reached else 'does not reach'} scan_out[{chain}]"
               f"{' through ' + gate.getName() + ' with test_mode' if gate is not None else ' without a test_mode gate'}"
               f"{', ends on a synchroniser first stage' if first_stage else ''}")
    report("scan chain count", complete == SCAN_CHAINS, f"{complete} of {SCAN_CHAINS} stitched")
    missing = scan_flops - chained
    report("scan flops on a chain", not missing, f"{len(chained)} of {len(scan_flops)}")
    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) > 0 else 1.0
    report("scan chain balance", len(lengths) == SCAN_CHAINS and spread <= CHAIN_BALANCE,
           f"{lengths}, longest {max(lengths, default=0)} shift cycles a pattern, "
           f"spread {100 * spread:.2f}% (at most {100 * CHAIN_BALANCE:.0f}%)")
    on_chain = [inst.getName() for inst in spare_flops if inst.getName() in chained]
    report("spare flops off the chains", not on_chain, f"{len(spare_flops)} spare flops, {len(on_chain)} on a chain")
    print(f"INFO  scan stitch length {stitch_um:.0f} um, pin to pin through every chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    _, floorplan = load(args.floorplan)
    placed_db, placed = load(args.placed)
    tech = placed_db.getTech()

    check_floorplan_utilisation(floorplan)
    keepout = check_keepout(placed, tech)
    if keepout is not None:
        fraction, whole = utilisation(placed, keepout)
        report("placed utilisation", fraction <= PLACED_UTILISATION_LIMIT,
               f"{fraction:.4f} over core less keep-out (at most {PLACED_UTILISATION_LIMIT:.2f}), "
               f"{whole:.4f} over whole core")
    check_pads(placed, args.table, keepout)
    check_macros(placed, keepout)
    check_routing_layers(placed, tech)
    check_chains(placed, args.table)

    if failures:
        print(f"check_floorplan: {len(failures)} failed: {', '.join(failures)}")
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # anything unreadable is a failure, never a pass
        print(f"check_floorplan: cannot complete: {error}")
        status = 2
    # OpenROAD's Python ends with status 1 on any SystemExit, so leave through os._exit.
    sys.stdout.flush()
    os._exit(status)
