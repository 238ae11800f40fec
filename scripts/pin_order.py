#!/usr/bin/env python3
"""Pad ring order and coordinates for chip integration, run by openroad -python."""

import argparse
import csv
import os
import sys

import odb

SIDES = ("north", "east", "south", "west")
COLUMNS = ["side", "position", "instance", "cell", "signal"]


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def pad_cell(block, name):
    """Signal pads sit inside a pad wrapper, supply pads are placed as they are."""
    for candidate in (name + ".u_cell", name):
        inst = block.findInst(candidate)
        if inst is not None:
            return inst
    return None


def pad_side(die, box):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def pad_port(inst):
    """Name of the chip port on the pad pin, or an empty string for a supply pad."""
    iterm = inst.findITerm("pad")
    if iterm is None or iterm.getNet() is None:
        return ""
    bterms = iterm.getNet().getBTerms()
    return bterms[0].getName() if bterms else ""


def centre(block, die, box):
    return [f"{block.dbuToMicrons((box.xMin() + box.xMax()) // 2 - die.xMin()):.2f}",
            f"{block.dbuToMicrons((box.yMin() + box.yMax()) // 2 - die.yMin()):.2f}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="placed or final database")
    parser.add_argument("--table", required=True, help="committed pin order, flow/pin_order.csv")
    parser.add_argument("--output", required=True, help="generated CSV with coordinates")
    args = parser.parse_args()

    # Inputs
    if not os.path.isfile(args.db):
        fail(f"no database {args.db}")
    db = odb.read_db(odb.dbDatabase.create(), args.db)
    if db is None or db.getChip() is None:
        fail(f"cannot read {args.db}")
    block = db.getChip().getBlock()
    with open(args.table, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or list(rows[0]) != COLUMNS:
        fail(f"{args.table}: columns are not {','.join(COLUMNS)}")

    # Table against layout
    die = block.getDieArea()
    problems = []
    placed = {side: [] for side in SIDES}
    listed = set()
    for number, row in enumerate(rows, start=2):
        if row["side"] not in SIDES or not row["position"].isdigit():
            problems.append(f"line {number}: cannot parse {row}")
            continue
        inst = pad_cell(block, row["instance"])
        if inst is None:
            problems.append(f"{row['instance']} is not in the layout")
            continue
        listed.add(inst.getName())
        box = inst.getBBox()
        side = pad_side(die, box)
        port = pad_port(inst)
        if inst.getMaster().getName() != row["cell"]:
            problems.append(f"{row['instance']} is {inst.getMaster().getName()}, table says {row['cell']}")
        if side != row["side"]:
            problems.append(f"{row['instance']} is on the {side} side, table says {row['side']}")
        if port != row["signal"]:
            problems.append(f"{row['instance']} carries '{port}', table says '{row['signal']}'")
        bond = block.findInst("IO_BOND_" + inst.getName())
        bond_box = bond.getBBox() if bond is not None else None
        if bond_box is None:
            problems.append(f"{row['instance']} has no bond pad")
        placed[row["side"]].append((int(row["position"]), row, inst, box, bond_box))

    pads = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_IOPad")]
    for name in sorted(set(pads) - listed):
        problems.append(f"{name} is in the layout but not in the table")

    # Order along each side: left to right on north and south, bottom to top on east and west
    for side, entries in placed.items():
        positions = [position for position, *_ in entries]
        if sorted(positions) != list(range(1, len(positions) + 1)):
            problems.append(f"{side} positions are not 1 to {len(positions)}")
        vertical = side in ("east", "west")
        by_layout = sorted(entries, key=lambda entry: entry[3].yMin() if vertical else entry[3].xMin())
        for expected, (position, row, *_) in enumerate(by_layout, start=1):
            if position != expected:
                problems.append(f"{row['instance']} is pad {expected} from the {'south' if vertical else 'west'} "
                                f"on the {side} side, table says {position}")

    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        print(f"pin_order: FAIL, {len(problems)} differences between {args.table} and {args.db}")
        return 1

    # Output, pad and bond pad centres in um from the die's lower-left corner
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    partial = args.output + ".partial"
    with open(partial, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/pin_order.py from {args.table} and {args.db}\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS + ["pad_x_um", "pad_y_um", "bond_x_um", "bond_y_um"])
        for side in SIDES:
            for position, row, inst, box, bond_box in sorted(placed[side], key=lambda entry: entry[0]):
                writer.writerow([row[column] for column in COLUMNS] + centre(block, die, box) + centre(block, die, bond_box))
    os.replace(partial, args.output)
    counts = ", ".join(f"{side} {len(placed[side])}" for side in SIDES)
    print(f"pin_order: PASS, {len(listed)} pads ({counts}) as listed, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
