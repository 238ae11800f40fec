#!/usr/bin/env python3
"""Utilisation over the core less the keep-out, from a stage database (openroad -python)."""

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--low", type=float, required=True, help="least utilisation, percent")
parser.add_argument("--high", type=float, required=True, help="greatest utilisation, percent")
parser.add_argument("--min-die", type=float, required=True, help="die side set by the pad ring, um")
args = parser.parse_args()


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


if not os.path.isfile(args.db):
    fail(f"no database {args.db}")
db = odb.read_db(odb.dbDatabase.create(), args.db)
if db is None or db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"cannot read {args.db}")
block = db.getChip().getBlock()


def um2(width, height):
    return block.dbuToMicrons(width) * block.dbuToMicrons(height)


# Areas
# Standard cells are every CORE master but fill. Pads, corners and bond pads sit
# outside the core and do not count.
std_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if kind.startswith("CORE") and kind != "CORE_SPACER":
        std_area += um2(master.getWidth(), master.getHeight())
    elif kind == "BLOCK":
        macro_area += um2(master.getWidth(), master.getHeight())

core = block.getCoreArea()
core_area = um2(core.dx(), core.dy())
if core_area <= 0:
    fail("the database has no core area")

# Keep-out
# The hard placement blockage that ends at the core's north-east corner.
keepout = None
for blockage in block.getBlockages():
    box = blockage.getBBox()
    if blockage.isSoft() or blockage.getInstance() is not None:
        continue
    if box.xMax() == core.xMax() and box.yMax() == core.yMax():
        keepout = box
if keepout is None:
    fail("no hard blockage at the core's north-east corner")
keepout_area = um2(keepout.getDX(), keepout.getDY())

die = block.getDieArea()
die_side = block.dbuToMicrons(max(die.dx(), die.dy()))
utilisation = 100.0 * (std_area + macro_area) / (core_area - keepout_area)
whole_core = 100.0 * (std_area + macro_area) / core_area

print(f"database {args.db}")
print(f"standard cells {std_area:,.0f} um2, macros {macro_area:,.0f} um2")
print(f"core {block.dbuToMicrons(core.dx()):.1f} x {block.dbuToMicrons(core.dy()):.1f} um = {core_area:,.0f} um2, "
      f"keep-out {block.dbuToMicrons(keepout.getDX()):.1f} x {block.dbuToMicrons(keepout.getDY()):.1f} um = "
      f"{keepout_area:,.0f} um2 ({100.0 * keepout_area / core_area:.2f}% of the core), die {die_side:.1f} um")
print(f"whole-core utilisation, as the sign-off command counts it: {whole_core:.2f}%")

# When the pad ring sets the die the core is larger than the area needs, and only
# the upper bound holds.
if die_side <= args.min_die + 1.0:
    ok = utilisation <= args.high
    rule = f"pad-limited die, at most {args.high:.2f}%"
else:
    ok = args.low <= utilisation <= args.high
    rule = f"{args.low:.2f}% to {args.high:.2f}%"
print(f"{'PASS' if ok else 'FAIL'}  utilisation over the core less the keep-out {utilisation:.2f}% ({rule})")
sys.exit(0 if ok else 1)
