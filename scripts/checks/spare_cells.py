#!/usr/bin/env python3
"""Spare cell groups of a placed or routed database, run by openroad -python."""

import argparse
import collections
import math
import os
import re
import sys

import numpy
import odb

GROUP_CELLS = {
    "inv": ("sg13g2_inv_1", 2),
    "nand2": ("sg13g2_nand2_1", 2),
    "nor2": ("sg13g2_nor2_1", 2),
    "and2": ("sg13g2_and2_1", 1),
    "or2": ("sg13g2_or2_1", 1),
    "mux2": ("sg13g2_mux2_1", 1),
    "xor2": ("sg13g2_xor2_1", 1),
    "buf": ("sg13g2_buf_2", 1),
    "sdff": ("sg13g2_sdfrbpq_1", 1),
    "icg": ("sg13g2_slgcp_1", 1),
}
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
GROUP_TIE_MASTER = "sg13g2_tielo"
TIE_LOADS = 7
FLOP_KINDS = {"sdff"}
REGIONS = ("core", "link_a", "link_b", "spi")
SRAM_CLEARANCE_UM = 10.0
PLACED = ("PLACED", "LOCKED", "FIRM")

# Fill and decap cells are CORE_SPACER in the kit, and antenna diodes are added
# by the router. Neither carries logic, so neither counts as a standard cell here.
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
PHYSICAL_NAMES = re.compile(r"sg13g2_(fill|decap|tap|antenna)")

NAME = re.compile(r"^spare_(?P<region>[a-z0-9_]+?)_(?P<index>\d{2})_(?P<kind>%s|tie)_(?P<number>\d+)$"
                  % "|".join(GROUP_CELLS))

failures = []


def report(item, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item:34s} {detail}")
    if not ok:
        failures.append(item)


def listed(items, limit=5):
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no database {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"cannot read {path}")
    return db.getChip().getBlock()


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def area_um2(block, master):
    return block.dbuToMicrons(master.getWidth()) * block.dbuToMicrons(master.getHeight())


def is_supply(mterm):
    return mterm.getSigType() in ("POWER", "GROUND")


def drivers(net):
    found = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
             for iterm in net.getITerms() if iterm.getIoType() in ("OUTPUT", "INOUT")]
    found += [f"port {bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    return found


def loads(net):
    return sum(1 for iterm in net.getITerms() if iterm.getIoType() == "INPUT") + \
        sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")


def collect(block):
    """Spares by group, and instances whose name starts like a spare but does not parse."""
    groups = collections.defaultdict(list)
    strays = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if match is None:
            strays.append(name)
            continue
        group = f"spare_{match['region']}_{match['index']}"
        groups[group].append((match["region"], int(match["index"]), match["kind"], int(match["number"]), inst))
    return groups, strays


def check_groups(database, groups, strays):
    report("spare names", not strays,
           f"{len(strays)} instances named spare_ outside the pattern: {listed(strays)}" if strays
           else "every spare_ instance is spare_REGION_NN_KIND_K")

    by_region = collections.defaultdict(list)
    for group, cells in groups.items():
        by_region[cells[0][0]].append(cells[0][1])
    for region in REGIONS:
        indices = sorted(by_region.get(region, []))
        missing = [f"{index:02d}" for index in range(1, max(indices, default=0) + 1) if index not in indices]
        ok = bool(indices) and not missing
        if not indices:
            detail = "no group"
        else:
            detail = f"{len(indices)} group{'s' if len(indices) > 1 else ''}, numbered 01 to {max(indices):02d}"
            if missing:
                detail += f", missing {listed(missing)}"
        report(f"groups in region {region}", ok, detail)
    # The flow records each region's group count on the block, so that a lost
    # last group shows too.
    for region in REGIONS:
        recorded = odb.dbIntProperty.find(database.getChip().getBlock(), f"spare_groups_{region}")
        have = len(by_region.get(region, []))
        report(f"recorded groups in region {region}", recorded is not None and recorded.getValue() == have,
               f"{have} in the database, {recorded.getValue() if recorded is not None else 'none'} recorded by the flow")
    unknown = sorted(region for region in by_region if region not in REGIONS)
    report("group regions", not unknown, f"unknown regions {unknown}" if unknown else f"{', '.join(REGIONS)}")

    expected = dict(GROUP_CELLS)
    expected["tie"] = (GROUP_TIE_MASTER, math.ceil(group_inputs(database) / TIE_LOADS))
    problems = []
    for group in sorted(groups):
        numbers = collections.defaultdict(set)
        for _, _, kind, number, inst in groups[group]:
            numbers[kind].add(number)
            master = inst.getMaster().getName()
            if master != expected[kind][0]:
                problems.append(f"{inst.getName()} is {master}, not {expected[kind][0]}")
        for kind, (_, count) in expected.items():
            if numbers[kind] != set(range(1, count + 1)):
                have = ",".join(str(number) for number in sorted(numbers[kind])) or "none"
                problems.append(f"{group} {kind} {have}, not 1 to {count}")
    table = ", ".join(f"{kind} {count}" for kind, (_, count) in expected.items())
    report("group contents", not problems,
           f"{len(problems)} differences: {listed(problems)}" if problems else f"{len(groups)} groups of {table}")


def group_inputs(database):
    """Signal inputs of one group's gates and flop, from the masters' pins."""
    total = 0
    for master_name, count in GROUP_CELLS.values():
        master = database.findMaster(master_name)
        if master is None:
            raise RuntimeError(f"no master {master_name} in the database")
        total += count * sum(1 for mterm in master.getMTerms()
                             if mterm.getIoType() == "INPUT" and not is_supply(mterm))
    return total


def check_connections(spares):
    floating = []
    tie_nets = {}
    inputs = 0
    outputs = 0
    driven = []
    for kind, inst in spares:
        if kind == "tie":
            continue
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if is_supply(mterm):
                continue
            pin = f"{inst.getName()}/{mterm.getName()}"
            net = iterm.getNet()
            if mterm.getIoType() == "INPUT":
                inputs += 1
                if net is None:
                    floating.append(f"{pin} has no net")
                    continue
                sources = drivers(net)
                tie = [iterm for iterm in net.getITerms() if iterm.getIoType() in ("OUTPUT", "INOUT")
                       and iterm.getInst().getMaster().getName() in TIE_MASTERS]
                if len(sources) != 1 or len(tie) != 1:
                    floating.append(f"{pin} on {net.getName()} driven by {sources or 'nothing'}")
                    continue
                tie_nets[net.getName()] = net
            else:
                outputs += 1
                if net is None:
                    continue
                others = [f"{other.getInst().getName()}/{other.getMTerm().getName()}"
                          for other in net.getITerms() if other.getInst().getName() != inst.getName()]
                others += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
                if others:
                    driven.append(f"{pin} reaches {listed(others, 3)}")
    report("spare inputs tied", not floating and inputs > 0,
           f"{len(floating)} of {inputs} inputs not on a tie cell: {listed(floating)}" if floating
           else f"{inputs} inputs, clock pins included, each on a net driven by a tie cell alone")

    heavy = sorted((loads(net), name) for name, net in tie_nets.items() if loads(net) > TIE_LOADS)
    counts = [loads(net) for net in tie_nets.values()]
    report("tie net loads", not heavy and bool(counts),
           f"{len(heavy)} tie nets over {TIE_LOADS} loads: "
           f"{listed([f'{name} {count}' for count, name in reversed(heavy)])}" if heavy
           else f"{len(tie_nets)} tie nets, {min(counts, default=0)} to {max(counts, default=0)} loads "
                f"(at most {TIE_LOADS})")

    report("spare outputs open", not driven,
           f"{len(driven)} of {outputs} outputs connected: {listed(driven)}" if driven
           else f"{outputs} outputs with no net or a net of their own")
    return tie_nets


def check_dont_touch(spares):
    wrong = []
    for kind, inst in spares:
        wanted = kind not in FLOP_KINDS
        if inst.isDoNotTouch() != wanted:
            wrong.append(f"{inst.getName()} {'without' if wanted else 'with'} dont_touch")
    report("spare dont_touch", not wrong,
           f"{len(wrong)} cells: {listed(wrong)}" if wrong else "gates and ties dont_touch, flops not")


def check_placement(block, spares):
    unplaced = [f"{inst.getName()} {inst.getPlacementStatus()}" for _, inst in spares
                if inst.getPlacementStatus() not in PLACED]
    report("spares placed", not unplaced,
           f"{len(unplaced)} cells not placed: {listed(unplaced)}" if unplaced else f"{len(spares)} cells placed")

    keepouts = [rect(blockage.getBBox()) for blockage in block.getBlockages()
                if not blockage.isSoft() and blockage.getInstance() is None]
    clearance = block.micronsToDbu(SRAM_CLEARANCE_UM)
    srams = [(inst.getName(), (inst.getBBox().xMin() - clearance, inst.getBBox().yMin() - clearance,
                               inst.getBBox().xMax() + clearance, inst.getBBox().yMax() + clearance))
             for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    inside = []
    for _, inst in spares:
        box = rect(inst.getBBox())
        if any(overlaps(box, keepout) for keepout in keepouts):
            inside.append(f"{inst.getName()} in the keep-out")
        inside += [f"{inst.getName()} by {name}" for name, halo in srams if overlaps(box, halo)]
    report("spares clear of keep-out and SRAMs", not inside and bool(keepouts),
           f"{len(inside)} cells: {listed(inside)}" if inside else
           f"{len(keepouts)} keep-out blockages, {len(srams)} SRAMs with {SRAM_CLEARANCE_UM:.0f} um"
           if keepouts else "no hard blockage in the database to stand for the keep-out")


def standard_cells(block):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if not kind.startswith("CORE") or kind in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName()):
            continue
        if inst.getName().startswith("spare_"):
            continue
        cells.append(inst)
    return cells


def check_distance(block, spares, cells, limit_um):
    placed = [inst for inst in cells if inst.getPlacementStatus() in PLACED]
    if not placed:
        report("standard cells placed", False, "no placed standard cell")
        return {}
    points = numpy.array([centre(inst) for inst in placed])
    farthest = {}
    for kind in GROUP_CELLS:
        sites = numpy.array([centre(inst) for spare_kind, inst in spares
                             if spare_kind == kind and inst.getPlacementStatus() in PLACED])
        if len(sites) == 0:
            report(f"farthest from a spare {kind}", False, "no placed spare of this kind")
            continue
        nearest = numpy.full(len(points), numpy.inf)
        for site in sites:
            numpy.minimum(nearest, numpy.abs(points - site).sum(axis=1), out=nearest)
        worst = int(numpy.argmax(nearest))
        distance = block.dbuToMicrons(int(nearest[worst]))
        x, y = (block.dbuToMicrons(int(value)) for value in points[worst])
        farthest[kind] = (distance, f"{placed[worst].getName()} ({x:.0f}, {y:.0f})")
        report(f"farthest from a spare {kind}", distance <= limit_um,
               f"{distance:.0f} um (at most {limit_um:.0f}) from {farthest[kind][1]}")
    return farthest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--max-distance-um", type=float, default=300.0)
    parser.add_argument("--share", type=float, nargs=2, default=(1.5, 2.5), metavar=("LOW", "HIGH"),
                        help="spare area in percent of the standard-cell area")
    args = parser.parse_args()

    block = load(args.db)
    print(f"database {args.db}")

    groups, strays = collect(block)
    spares = [(kind, inst) for cells in groups.values() for _, _, kind, _, inst in cells]
    if not spares:
        report("spare cells", False, f"no spare_REGION_NN_KIND_K instance in {args.db}")
        return summary()

    check_groups(block.getDataBase(), groups, strays)
    tie_nets = check_connections(spares)
    check_dont_touch(spares)
    check_placement(block, spares)

    cells = standard_cells(block)
    farthest = check_distance(block, spares, cells, args.max_distance_um)

    std_area = sum(area_um2(block, inst.getMaster()) for inst in cells)
    gate_area = sum(area_um2(block, inst.getMaster()) for kind, inst in spares if kind != "tie")
    tie_area = sum(area_um2(block, inst.getMaster()) for kind, inst in spares if kind == "tie")
    share = 100.0 * (gate_area + tie_area) / std_area if std_area > 0 else float("inf")
    low, high = args.share
    report("spare area share", low <= share <= high,
           f"{share:.2f}% of {std_area:,.0f} um2 of standard cells ({low:.1f} to {high:.1f}%)")

    # Inventory
    print()
    print(f"{'kind':8s} {'master':18s} {'cells':>6s} {'farthest um':>12s}  farthest cell")
    by_kind = collections.Counter(kind for kind, _ in spares)
    for kind, (master, _) in GROUP_CELLS.items():
        distance, name = farthest.get(kind, (float("nan"), "-"))
        print(f"{kind:8s} {master:18s} {by_kind[kind]:6d} {distance:12.0f}  {name}")
    tie_masters = sorted({inst.getMaster().getName() for kind, inst in spares if kind == "tie"})
    print(f"{'tie':8s} {'/'.join(tie_masters):18s} {by_kind['tie']:6d}")
    print()
    regions = collections.Counter(cells[0][0] for cells in groups.values())
    print("groups   " + ", ".join(f"{region} {regions[region]}" for region in sorted(regions, key=str))
          + f", {len(groups)} in all")
    tie_loads = [loads(net) for net in tie_nets.values()]
    print(f"tie nets {len(tie_nets)}, {sum(tie_loads)} loads, {min(tie_loads, default=0)} to "
          f"{max(tie_loads, default=0)} a net")
    print(f"area     gates {gate_area:,.1f} um2, ties {tie_area:,.1f} um2, spares {gate_area + tie_area:,.1f} um2, "
          f"standard cells without spares {std_area:,.0f} um2 ({len(cells)} cells)")
    print(f"share    {share:.2f}% (bar {low:.1f} to {high:.1f}%)")
    print()
    return summary()


def summary():
    if failures:
        print(f"spare_cells: {len(failures)} failed: {', '.join(failures)}")
        return 1
    print("spare_cells: all passed")
    return 0


def run():
    try:
        return main()
    except SystemExit as stop:  # argparse: usage errors, or --help
        if stop.code in (0, None):
            return 0
        print("FAIL  spare check cannot complete: bad arguments")
    except Exception as error:  # anything unreadable is a failure, never a pass
        print(f"FAIL  spare check cannot complete: {error}")
    print("spare_cells: cannot complete")
    return 2


if __name__ == "__main__":
    # A foreign or truncated file aborts OpenROAD inside read_db, past any Python
    # handler, so the check runs in a child process and the parent reports such
    # an end. OpenROAD's Python ends with status 1 on any SystemExit, so both
    # leave through os._exit.
    sys.stdout.flush()
    child = os.fork()
    if child == 0:
        status = run()
        sys.stdout.flush()
        os._exit(status)
    _, wait_status = os.waitpid(child, 0)
    if os.WIFSIGNALED(wait_status):
        print(f"FAIL  spare check cannot complete: OpenROAD ended on signal {os.WTERMSIG(wait_status)}, "
              f"the database may be unreadable")
        print("spare_cells: cannot complete")
        sys.stdout.flush()
        os._exit(2)
    os._exit(os.WEXITSTATUS(wait_status))
