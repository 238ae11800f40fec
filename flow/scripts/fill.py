# Density fill for the sealed layout: Activ with GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2

import re
import sys
import time

import pya


def option(name, default=None):
    value = globals().get(name, default)
    if value is None:
        sys.exit(f"fill: missing option -rd {name}=...")
    return value


input_file = option("input")
output_file = option("output")
threads = int(option("threads", "4"))
hard_cells = re.compile(option("hard_cells", r"^(RM_IHPSG13_|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad)"))
keepout_text = option("keepout", "")
start = time.time()

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# Fill frame
# Fill goes only inside the seal ring, as with the kit's filler.
edge_seal = pya.Region(top.begin_shapes_rec(layer(39, 0)))
if edge_seal.is_empty():
    sys.exit("fill: no EdgeSeal (39/0) in the layout, so the seal ring is missing")
frame = edge_seal.merged().holes()

# Cells that take no fill
# SRAMs, pad cells, corners, pad fillers and bond pads keep their own layers, on
# every fill layer. Their outlines are used, so nothing lands inside them.
hard = pya.Region()
hard_names = set()
for instance in top.each_inst():
    if hard_cells.search(instance.cell.name):
        hard.insert(instance.bbox())
        hard_names.add(instance.cell.name)
hard.merge()
hard_indexes = [layout.cell(name).cell_index() for name in sorted(hard_names)]
if hard.is_empty():
    sys.exit(f"fill: no cell matches {hard_cells.pattern}")

# Lower-metal keep-out
keepout = pya.Region()
if keepout_text:
    corners = [float(value) for value in keepout_text.replace(",", " ").split()]
    if len(corners) != 4:
        sys.exit(f"fill: keepout needs x0 y0 x1 y1 in um, got '{keepout_text}'")
    keepout.insert(pya.Box(*[um(value) for value in corners]))

print(f"fill: top cell {top.name}, {len(hard_names)} cell types kept clear, "
      f"keep-out {keepout.bbox().to_dtype(dbu) if keepout_text else 'none'}")


def allowed_area(name, spacings, bands, blocked, pitch, origin, half_space, tile_pitches):
    """Fill area per tile: the frame less blocked areas and existing shapes grown by their spacing."""
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(pitch[0] * tile_pitches[0] * dbu, pitch[1] * tile_pitches[1] * dbu)
    processor.tile_origin((origin[0] - half_space) * dbu, (origin[1] - half_space) * dbu)
    processor.tile_border(6.0, 6.0)
    processor.input("frame", frame)
    processor.input("blocked", blocked)

    # The blocked cells are not read, since the SRAMs alone hold millions of shapes.
    # Their outlines are grown by the largest spacing instead.
    sources = []
    terms = []
    for prefix, rules in (("s", spacings), ("b", bands)):
        for index, ((number, datatype), space) in enumerate(rules):
            source = f"{prefix}{index}"
            shapes = pya.RecursiveShapeIterator(layout, top, layer(number, datatype))
            shapes.unselect_cells(hard_indexes)
            sources.append(shapes)
            processor.input(source, shapes)
            if prefix == "b":
                terms.append(f"({source}.sized({um(space)}) - {source}.sized({-um(space)}))")
            else:
                terms.append(f"{source}.sized({um(space)})" if space else source)

    # The result goes straight into a region, clipped at the tile edges, and is
    # split into tiles here. With a receiver written in Python the fill differed
    # from run to run at more than one thread.
    area = pya.Region()
    processor.output("area", area)
    processor.queue(f"_output(area, frame - blocked - ({' + '.join(terms)}))")
    processor.execute(f"fill area for {name}")

    tile_width = pitch[0] * tile_pitches[0]
    tile_height = pitch[1] * tile_pitches[1]
    tiles = {}
    for polygon in area.each():
        center = polygon.bbox().center()
        column = (center.x - origin[0] + half_space) // tile_width
        row = (center.y - origin[1] + half_space) // tile_height
        tiles.setdefault((column, row), []).append(polygon)
    print(f"fill: {name}: area in {len(tiles)} tiles ({time.time() - start:.0f} s)", flush=True)
    return {key: (pya.Box(origin[0] - half_space + key[0] * tile_width, origin[1] - half_space + key[1] * tile_height,
                          origin[0] - half_space + (key[0] + 1) * tile_width, origin[1] - half_space + (key[1] + 1) * tile_height),
                  pya.Region(polygons))
            for key, polygons in tiles.items()}


def make_cell(name, shapes):
    cell = layout.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(layer(number, datatype)).insert(pya.Box(*[um(value) for value in box]))
    return cell


def fill_layer(name, passes, spacings, bands, blocked, tile_pitches):
    """Places each pass on its own global grid; later passes take what the earlier ones left."""
    first = passes[0]
    pitch = (um(first["pitch"][0]), um(first["pitch"][1]))
    origin = (um(first["origin"][0]), um(first["origin"][1]))
    half_space = um(first["space"]) // 2
    tiles = allowed_area(name, spacings, bands, blocked, pitch, origin, half_space, tile_pitches)

    cells = [(make_cell(step["cell"], step["shapes"]), step) for step in passes]
    placed = [0] * len(passes)
    for key in sorted(tiles):
        tile, region = tiles[key]
        # Each tile keeps half a fill space inside its edges, so fill in two
        # tiles, placed independently, never comes closer than one space.
        inner = pya.Box(tile.left + half_space, tile.bottom + half_space,
                        tile.right - half_space, tile.top - half_space)
        remaining = region & pya.Region(inner)
        for index, (cell, step) in enumerate(cells):
            if remaining.is_empty():
                break
            box = pya.Box(0, 0, um(step["size"][0]), um(step["size"][1]))
            left = pya.Region()
            before = top.child_instances()
            top.fill_region(remaining, cell.cell_index(), box,
                            pya.Vector(um(step["pitch"][0]), 0), pya.Vector(0, um(step["pitch"][1])),
                            pya.Point(um(step["origin"][0]), um(step["origin"][1])),
                            left, pya.Vector(um(step["space"]), um(step["space"])), None)
            placed[index] += top.child_instances() - before
            remaining = left
    counts = ", ".join(f"{step['cell']} {count}" for (cell, step), count in zip(cells, placed))
    print(f"fill: {name}: {counts} ({time.time() - start:.0f} s)", flush=True)


# Activ with GatPoly
# Each fill cell is a dummy device: GatPoly crosses the Activ square and extends
# past it (GFil.j), as in the kit's Magic fill style. Both layers then reach their
# minimum density from the same area, which the core leaves little of.
activ_fill = (1, 22)
gatpoly_fill = (5, 22)
frontend_space = 1.2
frontend_spacings = [((1, 0), frontend_space), ((1, 20), frontend_space), ((5, 0), frontend_space),
                     ((6, 0), frontend_space), ((14, 0), frontend_space), ((7, 21), frontend_space),
                     ((28, 0), frontend_space), ((26, 0), frontend_space),
                     (activ_fill, frontend_space), (gatpoly_fill, frontend_space),
                     ((1, 23), 0.0), ((5, 23), 0.0)]
frontend_bands = [((31, 0), frontend_space), ((32, 0), frontend_space), ((46, 21), 1.6)]
fill_layer("Activ and GatPoly", [
    {"cell": "fill_activ_gatpoly_large", "size": (5.0, 5.0), "pitch": (7.0, 7.0), "space": 2.0, "origin": (0.0, 0.0),
     "shapes": [(activ_fill, (0.2, 0.0, 4.8, 5.0)), (gatpoly_fill, (0.0, 0.5, 5.0, 4.5))]},
    {"cell": "fill_activ_gatpoly_medium", "size": (2.4, 2.4), "pitch": (3.6, 3.6), "space": 1.2, "origin": (0.0, 0.0),
     "shapes": [(activ_fill, (0.2, 0.0, 2.2, 2.4)), (gatpoly_fill, (0.0, 0.5, 2.4, 1.9))]},
], frontend_spacings, frontend_bands, hard.sized(um(1.6)), (20, 20))

# Metal1 to Metal5
# Fill keeps 0.5 um from drawn metal (MFil.c 0.42) and stays out of the keep-out.
# Squares stay below the 5 um filler width limit (MFil.a2), and each layer's grid
# is shifted so that fill does not stack up through the metal stack.
# Metal1 and Metal2 lose the SRAMs, pads and keep-out to fill, so they get a
# denser grid, bars on the row grid between the Metal1 rails of filler cells,
# and strips for the gaps between routes. Every pass keeps a fixed grid, since
# grids fitted per polygon were seen to break the 0.42 um filler space.
row_height = 3.78


def room_fill(name, number, spacings, blocked, shift):
    """Fills the room that the grid passes leave between routes in sparse tiles.

    In the routed logic, Metal2 to Metal5 were left at 11 to 20% (frozen pass),
    since the gaps between routes seldom hold a fixed grid's square. Here the
    free area is taken as it is: the frame less blocked areas, drawn metal grown
    by 0.5 um and placed fill grown by 0.6 um (MFil.b), with every part under
    1.0 um wide removed. Cut lines 0.6 um wide on a 5.0 um grid split it into
    pieces whose outline stays inside 4.4 um (MFil.a2 allows 5.0), and slivers
    that the cuts leave are removed again. Only 100 um tiles whose metal and
    fill cover less than room_below of the tile take it, so that the layer's
    global density stays under its 60% limit (Mn.k).
    """
    grid = um(5.0)
    cut = um(0.6)
    half_width = um(0.5)
    origin = um(shift) + um(0.3)
    box = frame.bbox()
    cuts = pya.Region()
    x = origin + ((box.left - origin) // grid) * grid
    while x < box.right:
        cuts.insert(pya.Box(x, box.bottom, x + cut, box.top))
        x += grid
    y = origin + ((box.bottom - origin) // grid) * grid
    while y < box.top:
        cuts.insert(pya.Box(box.left, y, box.right, y + cut))
        y += grid

    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(20 * grid * dbu, 20 * grid * dbu)
    processor.tile_origin(origin * dbu, origin * dbu)
    processor.tile_border(6.0, 6.0)
    processor.input("frame", frame)
    processor.input("blocked", blocked)
    processor.input("cuts", cuts)
    terms = []
    metal = []
    for index, ((number_, datatype), space) in enumerate(spacings):
        source = f"s{index}"
        shapes = pya.RecursiveShapeIterator(layout, top, layer(number_, datatype))
        shapes.unselect_cells(hard_indexes)
        processor.input(source, shapes)
        if number_ == number and datatype == 22:
            terms.append(f"{source}.sized({um(0.6)})")
        else:
            terms.append(f"{source}.sized({um(max(space, 0.5)) if number_ == number else um(space)})" if space else source)
        if number_ == number and datatype in (0, 2, 22):
            metal.append(source)
    room = pya.Region()
    processor.output("room", room)
    processor.var("room_below", room_below)
    processor.queue(
        "var tile = frame & _tile;"
        f"var covered = ({' + '.join(metal)}) & _tile;"
        "var share = tile.area > 0 ? covered.merged.area / tile.area : 1.0;"
        f"var free = frame - blocked - ({' + '.join(terms)});"
        f"free = free.sized({-half_width}).sized({half_width}) & free;"
        "free = free - cuts;"
        f"free = free.sized({-half_width}).sized({half_width}) & free;"
        "share < room_below ? _output(room, free) : 0")
    processor.execute(f"room fill for {name}")
    # Rectangles only: where two squares of the opening met at a corner, the
    # pieces kept necks under 1.0 um and notches under 0.42 um, which the
    # kit's deck reports as MFil.a1 and MFil.b (on the second ECO's layout of
    # the frozen pass). Cutting every piece into slabs and parting them lost
    # too much area, so the pieces of each 5 um grid cell give their largest
    # rectangle at least 1.0 um each way, lose that rectangle grown by 0.6 um,
    # and give again, up to six times. Grid cells lie 0.6 um apart (the cut
    # lines), so rectangles of two cells do too.
    vertical = number in (10, 50)
    swap = pya.Trans(pya.Trans.M45)
    least = um(1.0)

    def largest_rectangle(region):
        best = None
        for turned in (False, True):
            slabs = (region.transformed(swap) if turned else region).decompose_trapezoids_to_region()
            if turned:
                slabs = slabs.transformed(swap)
            for polygon in slabs.each():
                box = polygon.bbox()
                if polygon.num_points() == 4 and polygon.area() == box.area() \
                        and box.width() >= least and box.height() >= least \
                        and (best is None or box.area() > best.area()):
                    best = box
        return best

    # The opening can leave two pieces of one grid cell closer than 0.42 um
    # where it removed a short neck, so the choice runs over all pieces of a
    # grid cell at once.
    cells = {}
    for polygon in room.each():
        centre = polygon.bbox().center()
        cells.setdefault(((centre.x - origin) // grid, (centre.y - origin) // grid), []).append(polygon)
    pieces = 0
    kept = pya.Region()
    shapes = top.shapes(layer(number, 22))
    for key in sorted(cells):
        polygons = cells[key]
        if len(polygons) == 1 and polygons[0].num_points() == 4 and polygons[0].area() == polygons[0].bbox().area():
            box = polygons[0].bbox()
            shapes.insert(box)
            kept.insert(box)
            pieces += 1
            continue
        rest = pya.Region()
        for polygon in polygons:
            rest.insert(polygon)
        for _ in range(6):
            box = largest_rectangle(rest)
            if box is None:
                break
            shapes.insert(box)
            kept.insert(box)
            pieces += 1
            rest = rest - pya.Region(box).sized(um(0.6))
            rest = rest.sized(-half_width).sized(half_width) & rest
            if rest.is_empty():
                break
    room = kept
    print(f"fill: {name}: {pieces} room rectangles, {room.area() * dbu * dbu:.0f} um2 ({time.time() - start:.0f} s)", flush=True)


room_layers = [int(value) for value in option("room_layers", "10,30,50,67").split(",") if value]
room_below = float(option("room_below", "0.35"))
row_height = 3.78
filler_row = next((instance for instance in top.each_inst()
                   if instance.cell.name.startswith("sg13g2_fill_") and not instance.trans.is_mirror()), None)
if filler_row is None:
    sys.exit("fill: no unmirrored sg13g2_fill_* cell to find the row grid from")
row_base = (filler_row.trans.disp.y * dbu) % row_height
metal_blocked = hard.sized(um(1.1)) + keepout
for index, (number, name) in enumerate([(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]):
    fill = (number, 22)
    shift = 1.0 * index
    spacings = [((number, 0), 0.5), ((number, 2), 0.5), ((number, 22), 1.0), ((number, 23), 0.0),
                ((number, 24), 0.5), ((26, 0), 1.1), ((160, 0), 0.0)]
    prefix = f"fill_{name.lower()}"
    if number in (8, 10):
        passes = [
            {"cell": f"{prefix}_large", "size": (4.4, 4.4), "pitch": (5.0, 5.0), "space": 0.6,
             "origin": (shift, shift), "shapes": [(fill, (0.0, 0.0, 4.4, 4.4))]},
            {"cell": f"{prefix}_bar", "size": (4.4, 2.2), "pitch": (5.0, row_height), "space": 0.6,
             "origin": (shift, row_base + 0.79), "shapes": [(fill, (0.0, 0.0, 4.4, 2.2))]},
            {"cell": f"{prefix}_medium", "size": (2.0, 2.0), "pitch": (2.6, 2.6), "space": 0.6,
             "origin": (shift, shift), "shapes": [(fill, (0.0, 0.0, 2.0, 2.0))]},
            {"cell": f"{prefix}_strip", "size": (4.4, 1.0), "pitch": (5.0, 1.6), "space": 0.6,
             "origin": (shift, shift), "shapes": [(fill, (0.0, 0.0, 4.4, 1.0))]},
            {"cell": f"{prefix}_small", "size": (1.0, 1.0), "pitch": (1.6, 1.6), "space": 0.6,
             "origin": (shift, shift), "shapes": [(fill, (0.0, 0.0, 1.0, 1.0))]},
        ]
    else:
        passes = [
            {"cell": f"{prefix}_large", "size": (4.0, 4.0), "pitch": (5.2, 5.2), "space": 1.2,
             "origin": (shift, shift), "shapes": [(fill, (0.0, 0.0, 4.0, 4.0))]},
            {"cell": f"{prefix}_medium", "size": (2.0, 2.0), "pitch": (2.8, 2.8), "space": 0.8,
             "origin": (shift, shift), "shapes": [(fill, (0.0, 0.0, 2.0, 2.0))]},
            {"cell": f"{prefix}_small", "size": (1.0, 1.0), "pitch": (1.8, 1.8), "space": 0.8,
             "origin": (shift, shift), "shapes": [(fill, (0.0, 0.0, 1.0, 1.0))]},
        ]
    fill_layer(name, passes, spacings, [], metal_blocked, (30, 30))
    if number in room_layers:
        room_fill(name, number, spacings, metal_blocked, shift)

# TopMetal1 and TopMetal2
# The kit's 5 x 10 um shapes, 3.1 um from drawn TopMetal (TM1Fil.c, TM2Fil.c 3.0).
# The power straps cross the keep-out, so it is filled on these layers.
for index, (number, name) in enumerate([(126, "TopMetal1"), (134, "TopMetal2")]):
    fill = (number, 22)
    spacings = [((number, 0), 3.1), ((number, 2), 3.1), ((number, 22), 3.1), ((number, 23), 0.0),
                ((number, 24), 3.1), ((26, 0), 5.0), ((160, 0), 0.0)]
    fill_layer(name, [
        {"cell": f"fill_{name.lower()}", "size": (5.0, 10.0), "pitch": (8.1, 13.1), "space": 3.1,
         "origin": (4.0 * index, 6.5 * index), "shapes": [(fill, (0.0, 0.0, 5.0, 10.0))]},
    ], spacings, [], hard.sized(um(5.0)), (20, 12))

# Fill cells that found no room would stand as extra top cells
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    if cell.name.startswith("fill_"):
        cell.delete()
if len(layout.top_cells()) != 1:
    sys.exit(f"fill: top cells {[cell.name for cell in layout.top_cells()]}")

# No timestamps, so that the same input gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output_file, options)
print(f"fill: wrote {output_file} in {time.time() - start:.0f} s")
