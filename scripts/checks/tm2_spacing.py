#!/usr/bin/env python3
"""TopMetal2 wide-line spacing (the kit's TM2.bR) on a GDS, or on a database's special wires."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as kdb

TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_MAP = os.path.join(TECH, "sg13g2.map")
RULES = os.path.join(TECH, "drc", "rule_decks", "sg13g2_tech_default.json")

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--gds", help="layout, read flat from its top cell")
source.add_argument("--odb", help="stage database; its TopMetal2 special wires are read through OpenROAD")
source.add_argument("--rects", help="text file of TopMetal2 rectangles: 'RECT x0 y0 x1 y1' in um")
parser.add_argument("--top", help="top cell of the GDS; default: the only top cell")
args = parser.parse_args()


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


# Layer and rule values, from the kit
if not os.path.isfile(LAYER_MAP) or not os.path.isfile(RULES):
    fail(f"missing kit file {LAYER_MAP} or {RULES}")
layer = None
for line in open(LAYER_MAP):
    fields = line.split()
    if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
        layer = (int(fields[2]), int(fields[3]))
if layer is None:
    fail(f"no TopMetal2 drawing layer in {LAYER_MAP}")
rules = json.load(open(RULES))
rules = rules.get("drc_rules", rules)
try:
    space, width, run_length = (float(rules[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))
except KeyError as missing:
    fail(f"no rule {missing} in {RULES}")

# Shapes
if args.gds:
    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell for cell in layout.top_cells()]
    top = layout.cell(args.top) if args.top else (tops[0] if len(tops) == 1 else None)
    if top is None:
        fail(f"give --top, the GDS has top cells {[cell.name for cell in tops]}")
    index = layout.find_layer(*layer)
    if index is None:
        fail(f"the GDS has no layer {layer[0]}/{layer[1]}")
    dbu = layout.dbu
    shapes = kdb.Region(top.begin_shapes_rec(index))
    origin = f"{args.gds}, cell {top.name}, layer {layer[0]}/{layer[1]}"
else:
    text = None
    if args.odb:
        if not os.path.isfile(args.odb):
            fail(f"no database {args.odb}")
        dump = (f"read_db {{{os.path.abspath(args.odb)}}}\n"
                "set layer [[ord::get_db_tech] findLayer TopMetal2]\n"
                "puts \"DBU [[ord::get_db_tech] getDbUnitsPerMicron]\"\n"
                "foreach net [[ord::get_db_block] getNets] {\n"
                "  foreach swire [$net getSWires] {\n"
                "    foreach box [$swire getWires] {\n"
                "      if {![$box isVia] && [$box getTechLayer] eq $layer} {\n"
                "        puts \"BOX [$box xMin] [$box yMin] [$box xMax] [$box yMax]\"\n"
                "      }\n"
                "    }\n"
                "  }\n"
                "}\n")
        with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
            script.write(dump)
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script.name],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
        except (subprocess.TimeoutExpired, FileNotFoundError) as error:
            fail(f"openroad did not run: {error}")
        finally:
            os.unlink(script.name)
        if result.returncode != 0 or "DBU " not in result.stdout:
            fail(f"openroad could not read {args.odb}:\n{result.stdout[-2000:]}")
        units = int(re.search(r"^DBU (\d+)", result.stdout, re.M).group(1))
        text = result.stdout
        origin = f"{args.odb}, TopMetal2 special wires"
    else:
        if not os.path.isfile(args.rects):
            fail(f"no file {args.rects}")
        units = 1000
        text = open(args.rects).read()
        origin = args.rects
    dbu = 1.0 / units
    shapes = kdb.Region()
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] in ("DBU", "#") or line.startswith("#"):
            continue
        if fields[0] == "BOX" and len(fields) == 5:
            shapes.insert(kdb.Box(*(int(value) for value in fields[1:])))
        elif fields[0] == "RECT" and len(fields) == 5 and args.rects:
            shapes.insert(kdb.Box(*(round(float(value) * units) for value in fields[1:])))
        elif args.rects:
            fail(f"{args.rects}: cannot read '{line}'")

shapes.merge()
if shapes.is_empty():
    fail(f"no TopMetal2 shapes in {origin}")


def um(value):
    return value * dbu


# Check
# As the kit's deck does it: lines wider than the rule's width survive an under-
# and oversize by half of it, and every TopMetal2 edge facing one of them closer
# than the space over a longer parallel run is a violation.
half_width = round(width / 2 / dbu)
wide = shapes.sized(-half_width).sized(half_width)
# Shielding stays off, since a wide line's own edges lie in both regions and would
# shield every pair. Each place is then found from both sides, once per direction.
pairs = shapes.separation_check(wide, round(space / dbu), False, kdb.Metrics.Euclidian, None,
                                round((run_length + 0.001) / dbu), None, False)
places = {}
for pair in pairs.each():
    marker = pair.bbox()
    places[(marker.left, marker.bottom, marker.right, marker.top)] = pair

box = shapes.bbox()
print(f"{origin}: {shapes.count()} merged shapes over {um(box.width()):.1f} x {um(box.height()):.1f} um, "
      f"{wide.count()} wider than {width:g} um")
for (left, bottom, right, top), pair in sorted(places.items())[:10]:
    print(f"    {um(left):10.3f} {um(bottom):10.3f}  {um(right):10.3f} {um(top):10.3f}  gap {um(pair.distance()):.3f} um")
count = len(places)
print(f"{'PASS' if count == 0 else 'FAIL'}  TM2.bR: {count} places under {space:g} um beside a line wider than "
      f"{width:g} um over more than {run_length:g} um")
sys.exit(0 if count == 0 else 1)
