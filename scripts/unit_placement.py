#!/usr/bin/env python3
"""Where each unit's cells sit in a placed database, run by openroad -python."""

import argparse
import collections
import os
import struct
import sys
import zlib

import odb

# Units by instance name, with the colour they get in the picture
UNITS = [
    ("link_a_receiver", ("u_core.u_link_a_receiver.", "u_core.u_link_a_clock_mux."), (230, 25, 75)),
    ("link_a_fifo", ("u_core.u_link_a_fifo.",), (245, 130, 48)),
    ("link_a_corrector", ("u_core.u_link_a_corrector.",), (255, 225, 25)),
    ("link_a_reorder", ("u_core.u_link_a_reorder.",), (210, 245, 60)),
    ("link_a_monitor", ("u_core.u_link_a_monitor.", "u_core.u_link_a_reset_sync."), (170, 110, 40)),
    ("link_b_receiver", ("u_core.u_link_b_receiver.", "u_core.u_link_b_clock_mux."), (0, 130, 200)),
    ("link_b_fifo", ("u_core.u_link_b_fifo.",), (70, 240, 240)),
    ("link_b_corrector", ("u_core.u_link_b_corrector.",), (0, 0, 128)),
    ("link_b_reorder", ("u_core.u_link_b_reorder.",), (145, 30, 180)),
    ("link_b_monitor", ("u_core.u_link_b_monitor.", "u_core.u_link_b_reset_sync."), (220, 190, 255)),
    ("merge", ("u_core.u_merge.",), (60, 180, 75)),
    ("sorter", ("u_core.u_sorter.",), (0, 128, 128)),
    ("accumulator", ("u_core.u_accumulator.",), (240, 50, 230)),
    ("decision_port", ("u_core.u_decision_port.",), (255, 255, 255)),
    ("spi_target", ("u_core.u_spi_target.", "u_core.u_spi_clock_mux."), (128, 128, 0)),
    ("register_file", ("u_core.u_registers.", "u_core.u_core_reset_sync."), (250, 190, 212)),
]
UNASSIGNED = (90, 90, 90)
MACRO = (40, 60, 40)
KEEPOUT = (110, 40, 40)
BACKGROUND = (0, 0, 0)

# Nets with more loads than this (clock, reset, scan enable, configuration fan-out)
# carry no unit membership.
FANOUT_LIMIT = 24


def unit_of_name(name):
    for unit, prefixes, _ in UNITS:
        if name.startswith(prefixes):
            return unit
    return None


def assign(block):
    """Named cells by prefix, the rest by breadth-first search over low-fanout nets."""
    unit = {}
    queue = collections.deque()
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType().startswith("CORE")]
    for inst in cells:
        found = unit_of_name(inst.getName())
        if found is not None:
            unit[inst.getName()] = found
            queue.append(inst)
    while queue:
        inst = queue.popleft()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            iterms = net.getITerms()
            if len(iterms) > FANOUT_LIMIT:
                continue
            for other in iterms:
                neighbour = other.getInst()
                name = neighbour.getName()
                if name in unit or not neighbour.getMaster().getType().startswith("CORE"):
                    continue
                unit[name] = unit[inst.getName()]
                queue.append(neighbour)
    return cells, unit


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def picture(block, cells, unit, path, size):
    die = block.getDieArea()
    scale = size / max(die.dx(), die.dy())
    pixels = [bytearray(BACKGROUND * size) for _ in range(size)]

    def fill(box, colour, outline=False):
        x0 = max(0, int((box[0] - die.xMin()) * scale))
        x1 = min(size - 1, int((box[2] - die.xMin()) * scale))
        y0 = max(0, int((box[1] - die.yMin()) * scale))
        y1 = min(size - 1, int((box[3] - die.yMin()) * scale))
        for y in range(y0, y1 + 1):
            row = pixels[size - 1 - y]
            for x in range(x0, x1 + 1):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                row[3 * x:3 * x + 3] = bytes(colour)

    core = block.getCoreArea()
    fill((core.xMin(), core.yMin(), core.xMax(), core.yMax()), (70, 70, 110), outline=True)
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if not blockage.isSoft() and blockage.getInstance() is None:
            fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), KEEPOUT)
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK":
            box = inst.getBBox()
            fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), MACRO)
            fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), (150, 170, 150), outline=True)

    colours = {name: colour for name, _, colour in UNITS}
    # Unassigned cells first, so that the units are drawn on top
    for inst in sorted(cells, key=lambda item: item.getName() in unit):
        box = inst.getBBox()
        fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), colours.get(unit.get(inst.getName()), UNASSIGNED))
    write_png(path, size, size, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--picture")
    parser.add_argument("--size", type=int, default=900)
    args = parser.parse_args()

    if not os.path.isfile(args.placed):
        raise RuntimeError(f"no database {args.placed}")
    db = odb.read_db(odb.dbDatabase.create(), args.placed)
    if db is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {args.placed}")
    block = db.getChip().getBlock()
    cells, unit = assign(block)
    if any(inst.getPlacementStatus() == "NONE" for inst in cells):
        raise RuntimeError("the database holds unplaced cells")

    core = block.getCoreArea()
    to_um = block.dbuToMicrons
    print(f"{'unit':18s} {'cells':>6s} {'area um2':>9s}  {'bounding box (um, from core origin)':>36s}  "
          f"{'centre (um)':>15s}  {'spread x/y (um)':>15s}")
    for name, _, _ in UNITS + [("unassigned", (), UNASSIGNED)]:
        members = [inst for inst in cells if unit.get(inst.getName(), "unassigned") == name]
        if not members:
            raise RuntimeError(f"unit {name} has no cells")
        xs = sorted((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 - core.xMin() for inst in members)
        ys = sorted((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 - core.yMin() for inst in members)
        area = sum(to_um(inst.getMaster().getWidth()) * to_um(inst.getMaster().getHeight()) for inst in members)
        # bounding box of the middle 90% of cells, so that a few strays do not set it
        low = len(members) // 20
        high = len(members) - 1 - low
        box = (to_um(xs[low]), to_um(ys[low]), to_um(xs[high]), to_um(ys[high]))
        centre = (to_um(sum(xs) / len(xs)), to_um(sum(ys) / len(ys)))
        print(f"{name:18s} {len(members):6d} {area:9.0f}  ({box[0]:7.1f} {box[1]:7.1f}) ({box[2]:7.1f} {box[3]:7.1f})  "
              f"({centre[0]:6.1f} {centre[1]:6.1f})  {box[2] - box[0]:7.1f} {box[3] - box[1]:7.1f}")

    if args.picture:
        picture(block, cells, unit, args.picture, args.size)
        print(f"picture {args.picture}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # an unreadable database is a failure, never an empty table
        print(f"unit_placement: cannot complete: {error}")
        status = 2
    sys.stdout.flush()
    os._exit(status)
