#!/usr/bin/env python3
# =============================================================================
# fill.py : density fill shapes drawn into the final GDS
# =============================================================================
# Usage: fill.py GDS DEF TECH_LEF [JOBS]
#
# The GDS is filled in place. Fill shapes go straight into the top cell on
# the kit's filler datatype (22), so the database and the GDS keep the same
# cells and wires.
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

# -----------------------------------------------------------------------------
# Fill rules (um)
# -----------------------------------------------------------------------------
# width   smallest and largest side of a fill shape
# space   between fill shapes
# edge    from the die edge, so that a neighbour's shapes at its own edge
#         keep the spacing too
# clear   (layer, datatype, distance) kept clear around drawn shapes; the
#         shape itself is always excluded
# cap     highest density of drawn shapes and fill in a tile, below the
#         kit's global and window maximums
# cells   Activ stays out of every cell outline, fill cells included
# macros  the SRAM macros draw Activ to Metal4 up to their outlines
# tracks  Metal5 keeps this distance from the reserved Metal5 tracks
ACTIV_CLEAR = [((1, 0), 0.42), ((1, 2), 0.42), ((1, 20), 0.42),
               ((5, 0), 1.1), ((6, 0), 1.1),
               ((31, 0), 1.0), ((32, 0), 1.0),
               ((26, 0), 1.0), ((46, 21), 1.5),
               ((7, 21), 1.1), ((28, 0), 1.1),
               ((1, 23), 0.0)]


def metal_clear(layer):
    return [((layer, 0), 0.42), ((layer, 2), 0.42), ((26, 0), 1.0),
            ((layer, 23), 0.0), ((layer, 24), 0.0), ((160, 0), 0.0)]


# Metal5 gets no fill: between the keep-outs of two reserved tracks only
# 0.64 um is left, less than the 1.0 um smallest fill width.
RULES = {
    "Activ":     dict(layer=1,   horizontal=True,  width=(1.0, 5.0),  space=0.42, edge=1.1,
                      cap=0.50, clear=ACTIV_CLEAR, cells=True, macros=1.1),
    "Metal1":    dict(layer=8,   horizontal=True,  width=(1.0, 5.0),  space=0.42, edge=0.42,
                      cap=0.55, clear=metal_clear(8), macros=0.42),
    "Metal2":    dict(layer=10,  horizontal=False, width=(1.0, 5.0),  space=0.42, edge=0.42,
                      cap=0.55, clear=metal_clear(10), macros=0.42),
    "Metal3":    dict(layer=30,  horizontal=True,  width=(1.0, 5.0),  space=0.42, edge=0.42,
                      cap=0.55, clear=metal_clear(30), macros=0.42),
    "Metal4":    dict(layer=50,  horizontal=False, width=(1.0, 5.0),  space=0.42, edge=0.42,
                      cap=0.55, clear=metal_clear(50), macros=0.42),
    "Metal5":    dict(layer=67,  horizontal=True,  width=(1.0, 5.0),  space=0.42, edge=0.42,
                      cap=0.55, clear=metal_clear(67), tracks=0.42),
    "TopMetal1": dict(layer=126, horizontal=False, width=(5.0, 10.0), space=3.0,  edge=3.0,
                      cap=0.60, clear=[((126, 0), 3.0), ((126, 2), 3.0), ((26, 0), 4.9),
                                       ((126, 23), 0.0), ((160, 0), 0.0)]),
}

# Layers every filled GDS draws; the others in the rules may be absent
REQUIRED = [(1, 0), (5, 0), (6, 0), (31, 0), (8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0)]

FILL_DATATYPE = 22
OUTLINE       = (189, 4)
MACRO_PREFIX  = "RM_IHPSG13_"
GRID          = 5        # manufacturing grid, nm
TILE          = 150.0    # um
CONTEXT       = 6.0      # um of drawn shapes read around a tile


def fail(message):
    sys.exit(f"fill: {message}")


# -----------------------------------------------------------------------------
# Die and reserved Metal5 tracks
# -----------------------------------------------------------------------------
# Every fourth Metal5 track, counted from the south, carries a routing
# blockage as wide as a wire, as set by reserve_tracks.tcl. The die and the
# track grid come from the DEF, the wire width from the technology LEF.
def read_def(def_path):
    die = None
    grid = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match and int(match.group(1)) != 1000:
                fail(f"{def_path} is not in nanometres")
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                die = db.Box(*(int(value) for value in match.groups()))
            match = re.match(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER Metal5 ;", line)
            if match:
                grid = [int(value) for value in match.groups()]
    if die is None:
        fail(f"no rectangular DIEAREA in {def_path}")
    if grid is None:
        fail(f"no Metal5 TRACKS Y in {def_path}")
    return die, grid


def reserved_tracks(grid, lef_path):
    width = None
    with open(lef_path) as handle:
        inside = False
        for line in handle:
            if re.match(r"\s*LAYER Metal5\b", line):
                inside = True
            elif inside and re.match(r"\s*END Metal5\b", line):
                break
            elif inside:
                match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
                if match:
                    width = round(float(match.group(1)) * 1000)
                    break
    if width is None:
        fail(f"no Metal5 WIDTH in {lef_path}")

    start, count, step = grid
    return [(start + index * step, width) for index in range(0, count, 4)]


# -----------------------------------------------------------------------------
# Tile worker
# -----------------------------------------------------------------------------
layout = None
top = None
die = None
tracks = None


def load(gds_path, die_box, track_list):
    global layout, top, die, tracks
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    die = die_box
    tracks = track_list


def nm(value):
    return round(value * 1000)


def drawn(layer, datatype, area, min_depth=0, max_depth=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, top, index, area, True)
    shapes.min_depth = min_depth
    if max_depth is not None:
        shapes.max_depth = max_depth
    return db.Region(shapes)


def macro_outlines(box):
    region = db.Region()
    for instance in top.each_overlapping_inst(box):
        if instance.cell.name.startswith(MACRO_PREFIX):
            region.insert(instance.bbox())
    return region


def on_grid(value):
    return -(-value // GRID) * GRID


def spans(low, high, space, smallest, largest):
    # Equal shapes across one side of a free rectangle, as few as the
    # largest width allows
    length = high - low
    if length < smallest:
        return []
    count = max(1, -(-(length + space) // (largest + space)))
    while True:
        size = min(largest, (length - (count - 1) * space) // count // GRID * GRID)
        if size >= smallest or count == 1:
            break
        count -= 1
    if size < smallest:
        return []
    gap = (length - count * size) // (count - 1) // GRID * GRID if count > 1 else 0
    start = on_grid(low)
    return [(start + index * (size + gap), start + index * (size + gap) + size)
            for index in range(count)]


def pack(region, space, smallest, largest, horizontal):
    # The free area is cut into rectangles across the layer's direction, and
    # rectangles that continue one another are joined again. Each is filled
    # inset by half the space, so shapes of two rectangles keep the space.
    mode = db.Polygon.TD_vtrapezoids if horizontal else db.Polygon.TD_htrapezoids
    rows = {}
    for piece in region.decompose_trapezoids_to_region(mode).each():
        box = piece.bbox()
        if horizontal:
            rows.setdefault((box.bottom, box.top), []).append((box.left, box.right))
        else:
            rows.setdefault((box.left, box.right), []).append((box.bottom, box.top))

    inset = on_grid(space // 2)
    boxes = db.Region()
    for (across_low, across_high), runs in rows.items():
        runs.sort()
        joined = []
        for low, high in runs:
            if joined and joined[-1][1] == low:
                joined[-1] = (joined[-1][0], high)
            else:
                joined.append((low, high))
        across = spans(across_low + inset, across_high - inset, space, smallest, largest)
        for low, high in joined:
            for along_low, along_high in spans(low + inset, high - inset, space, smallest, largest):
                for side_low, side_high in across:
                    if horizontal:
                        boxes.insert(db.Box(along_low, side_low, along_high, side_high))
                    else:
                        boxes.insert(db.Box(side_low, along_low, side_high, along_high))
    return boxes


def lattice(region, width, height, space, scratch, pattern):
    # Footprints are the shape plus half the space on each side and a grid
    # step, so that snapping a placement to the grid never brings two shapes
    # closer than the space
    half = space // 2 + GRID
    footprint = db.Box(0, 0, width + 2 * half, height + 2 * half)
    scratch.clear_insts()
    scratch.fill_region_multi(region, pattern.cell_index(), footprint,
                              db.Vector(footprint.width(), 0), db.Vector(0, footprint.height()),
                              db.Vector(), None, db.Box())
    boxes = db.Region()
    for instance in scratch.each_inst():
        x = on_grid(instance.trans.disp.x + half)
        y = on_grid(instance.trans.disp.y + half)
        boxes.insert(db.Box(x, y, x + width, y + height))
    return boxes


def thin(boxes, excess):
    # Every second shape goes, largest first, until the tile is under its cap
    kept = db.Region()
    removed = 0
    ordered = sorted((polygon.bbox() for polygon in boxes.each()),
                     key=lambda box: (-box.area(), box.bottom, box.left))
    for index, box in enumerate(ordered):
        if removed < excess and index % 2 == 0:
            removed += box.area()
        else:
            kept.insert(box)
    return kept


def fill_tile(tile):
    x0, y0, x1, y1 = tile
    tile_box = db.Box(x0, y0, x1, y1)
    tile_region = db.Region(tile_box)
    context = tile_box.enlarged(nm(CONTEXT), nm(CONTEXT))

    scratch_layout = db.Layout()
    scratch = scratch_layout.create_cell("tile")
    pattern = scratch_layout.create_cell("pattern")

    result = {}
    for name, rule in RULES.items():
        inner = die.enlarged(-nm(rule["edge"]), -nm(rule["edge"]))
        allowed = tile_region & db.Region(inner)

        # Activ can only go between cells, so drawn shapes are read only
        # around those gaps, and most tiles have none
        search = db.Region(context)
        if rule.get("cells"):
            allowed -= drawn(*OUTLINE, context, min_depth=1, max_depth=1)
            allowed.merge()
            search = allowed.sized(nm(CONTEXT))
        if allowed.is_empty():
            result[name] = []
            continue

        keep_out = db.Region()
        for (layer, datatype), distance in rule["clear"]:
            shapes = drawn(layer, datatype, search)
            keep_out += shapes.sized(nm(distance)) if distance else shapes
        if rule.get("macros"):
            keep_out += macro_outlines(context).sized(nm(rule["macros"]))
        if rule.get("tracks") is not None:
            for centre, width in tracks:
                if context.bottom - width <= centre <= context.top + width:
                    reach = width // 2 + nm(rule["tracks"])
                    keep_out.insert(db.Box(context.left, centre - reach,
                                           context.right, centre + reach))
        allowed -= keep_out
        allowed.merge()

        # Free area grown by half the space and cut at the tile edge, so that
        # shapes of neighbouring tiles keep the space
        space = nm(rule["space"])
        smallest, largest = (nm(value) for value in rule["width"])
        grown = allowed.sized(space // 2) & tile_region

        # A shape that closes a notch of the keep-out narrower than the
        # space is dropped
        placed = db.Region()
        for horizontal in (rule["horizontal"], not rule["horizontal"]):
            free = grown - placed.sized(on_grid(space // 2))
            placed += pack(free, space, smallest, largest, horizontal).inside(allowed)

        sizes = [(largest, smallest), (smallest, largest)]
        if 2 * smallest < largest:
            sizes += [(2 * smallest, smallest), (smallest, 2 * smallest)]
        sizes.append((smallest, smallest))
        for width, height in sizes:
            free = grown - placed.sized(space // 2 + GRID)
            placed += lattice(free, width, height, space, scratch, pattern).inside(allowed)

        present = (drawn(rule["layer"], 0, tile_region) & tile_region).area()
        excess = present + placed.area() - rule["cap"] * tile_box.area()
        if excess > 0:
            placed = thin(placed, excess)

        result[name] = [(box.left, box.bottom, box.right, box.top)
                        for box in (polygon.bbox() for polygon in placed.each())]
    return result


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: fill.py GDS DEF TECH_LEF [JOBS]")
    gds_path, def_path, lef_path = sys.argv[1:4]
    jobs = int(sys.argv[4]) if len(sys.argv) == 5 else 4
    for path in (gds_path, def_path, lef_path):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    start = time.time()

    die_box, grid = read_def(def_path)
    track_list = reserved_tracks(grid, lef_path)
    load(gds_path, die_box, track_list)
    if abs(layout.dbu - 0.001) > 1e-9:
        fail(f"{gds_path} has a database unit of {layout.dbu} um, not 1 nm")
    if len(layout.top_cells()) != 1:
        fail(f"{gds_path} has {len(layout.top_cells())} top cells")
    for rule in RULES.values():
        index = layout.find_layer(rule["layer"], FILL_DATATYPE)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            fail(f"{gds_path} already holds fill on {rule['layer']}/{FILL_DATATYPE}")
    for layer, datatype in REQUIRED:
        index = layout.find_layer(layer, datatype)
        if index is None or top.begin_shapes_rec(index).at_end():
            fail(f"no shapes on {layer}/{datatype} in {gds_path}")
    outline = layout.find_layer(*OUTLINE)
    if outline is None or top.begin_shapes_rec(outline).at_end():
        fail(f"no cell outlines on {OUTLINE[0]}/{OUTLINE[1]} in {gds_path}")
    macros = sum(1 for instance in top.each_inst()
                 if instance.cell.name.startswith(MACRO_PREFIX))
    if not top.bbox().inside(die):
        fail(f"{gds_path} reaches beyond the die {die.to_dtype(layout.dbu)}")
    print(f"fill: {top.name}, {macros} macros, {len(track_list)} reserved Metal5 tracks")

    tiles = []
    step = nm(TILE)
    for y in range(die.bottom, die.top, step):
        for x in range(die.left, die.right, step):
            tiles.append((x, y, min(x + step, die.right), min(y + step, die.top)))

    with multiprocessing.Pool(jobs, initializer=load,
                              initargs=(gds_path, die_box, track_list)) as pool:
        results = pool.map(fill_tile, tiles, chunksize=1)

    # Write
    die_area = die.width() * die.height()
    for name, rule in RULES.items():
        index = layout.layer(rule["layer"], FILL_DATATYPE)
        shapes = top.shapes(index)
        area = 0
        count = 0
        for result in results:
            for left, bottom, right, top_edge in result[name]:
                shapes.insert(db.Box(left, bottom, right, top_edge))
                area += (right - left) * (top_edge - bottom)
                count += 1
        print(f"fill: {name:10s} {count:9d} shapes  {100.0 * area / die_area:6.2f} % of the die")

    temporary = gds_path + ".fill.tmp"
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(temporary, options)
    os.replace(temporary, gds_path)
    print(f"fill: {gds_path} written in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
