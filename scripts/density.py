#!/usr/bin/env python3
# =============================================================================
# density.py : layer density of a GDS against the kit's rules
# =============================================================================
# Usage: $PYTHON_EXE scripts/density.py GDS OUT_PREFIX [RUN_NAME]
#
# Writes OUT_PREFIX.tsv, OUT_PREFIX_windows.tsv and OUT_PREFIX.rst. Rule values and the window come
# from the kit's density deck and its rule values, read at run time.
import json
import math
import os
import re
import sys
import time

import klayout.db as db


def fail(message):
    print(f"density: FAIL {message}")
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: density.py GDS OUT_PREFIX [RUN_NAME]")
gds_path, prefix = sys.argv[1], sys.argv[2]
run = sys.argv[3] if len(sys.argv) == 4 else gds_path
if not os.path.isfile(gds_path):
    fail(f"{gds_path} missing")
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")

# -----------------------------------------------------------------------------
# Rules from the kit
# -----------------------------------------------------------------------------
# The deck takes its defaults and lets the kit's technology file override
# them, so the values are merged the same way
klayout_tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout")
decks = os.path.join(klayout_tech, "tech/drc/rule_decks")
deck_path = os.path.join(decks, "density.drc")
default_path = os.path.join(decks, "sg13g2_tech_default.json")
tech_path = os.path.join(klayout_tech, "python/sg13g2_pycell_lib/sg13g2_tech_mod.json")
for path in (deck_path, default_path, tech_path):
    if not os.path.isfile(path):
        fail(f"{path} missing")
values = {}
for path in (default_path, tech_path):
    with open(path) as handle:
        values.update(json.load(handle).get("drc_rules", {}))
with open(deck_path) as handle:
    deck = handle.read()


def value(key):
    if key not in values:
        fail(f"rule value {key} in neither {default_path} nor {tech_path}")
    return float(values[key])


# The deck steps its windows by a fraction of their size
def step_fraction(size_name):
    match = re.search(r"=\s*([\d.]+)\s*\*\s*" + size_name + r"\b", deck)
    if not match:
        fail(f"no window step for {size_name} in {deck_path}")
    return float(match.group(1))


# Layer, (layer, datatype) shapes added, shapes taken away, global and
# window rule keys; the window keys name the window size too
LAYERS = [
    ("Activ",     [(1, 0), (1, 22), (1, 20)], [],        ("AFil_g", "AFil_g1"), ("AFil_g2", "AFil_g3", "AFil_g_w", "act_size")),
    ("GatPoly",   [(5, 0), (5, 22)],          [],        ("GFil_g", None),      None),
    ("Metal1",    [(8, 0), (8, 22)],          [(8, 24)], ("M1_j", "M1_k"),      ("MFil_h", "MFil_k", "MFil_h_w", "met_size")),
    ("Metal2",    [(10, 0), (10, 22)],        [(10, 24)], ("Mn_j", "Mn_k"),     ("MFil_h", "MFil_k", "MFil_h_w", "met_size")),
    ("Metal3",    [(30, 0), (30, 22)],        [(30, 24)], ("Mn_j", "Mn_k"),     ("MFil_h", "MFil_k", "MFil_h_w", "met_size")),
    ("Metal4",    [(50, 0), (50, 22)],        [(50, 24)], ("Mn_j", "Mn_k"),     ("MFil_h", "MFil_k", "MFil_h_w", "met_size")),
    ("Metal5",    [(67, 0), (67, 22)],        [(67, 24)], ("Mn_j", "Mn_k"),     ("MFil_h", "MFil_k", "MFil_h_w", "met_size")),
    ("TopMetal1", [(126, 0), (126, 22)],      [(126, 24)], ("TM1_c", "TM1_d"),  None),
    ("TopMetal2", [(134, 0), (134, 22)],      [(134, 24)], ("TM2_c", "TM2_d"),  None),
]

# -----------------------------------------------------------------------------
# Layout and its area
# -----------------------------------------------------------------------------
started = time.time()
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu


def region(pairs):
    found = db.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            found.insert(db.Region(top.begin_shapes_rec(index)))
    found.merged_semantics = True
    return found


# As the deck: the prBoundary, else the seal ring's boundary, else the extent
boundary = region([(189, 0)])
if boundary.is_empty():
    boundary = region([(39, 4)])
if boundary.is_empty():
    boundary = db.Region(top.bbox())
    boundary_name = "layout extent"
else:
    boundary_name = "boundary layer"
boundary.merge()
chip = boundary.bbox()
chip_area = boundary.area() * dbu * dbu
if chip_area <= 0:
    fail("the layout has no area")


# Windows as the deck lays them: a grid stepped from the lower-left corner,
# and one more row and column flush with the top and right edges where the
# grid falls short of them
def windows(size, step):
    width, height = chip.width(), chip.height()
    count_x = max(1 + math.floor((width - size) / step), 1)
    count_y = max(1 + math.floor((height - size) / step), 1)
    xs = [chip.left + index * step for index in range(count_x)]
    ys = [chip.bottom + index * step for index in range(count_y)]
    if width > size + (count_x - 1) * step:
        xs.append(chip.right - size)
    if height > size + (count_y - 1) * step:
        ys.append(chip.top - size)
    boxes = []
    for x in sorted(set(xs)):
        for y in sorted(set(ys)):
            box = db.Box(x, y, x + size, y + size) & chip
            if not box.empty():
                boxes.append(box)
    return boxes


# -----------------------------------------------------------------------------
# Density of each layer
# -----------------------------------------------------------------------------
rows = []
for name, drawn, slits, global_keys, window_keys in LAYERS:
    shapes = region(drawn)
    if slits:
        shapes = shapes - region(slits)
    shapes.merge()
    area = shapes.area() * dbu * dbu
    density = area / chip_area
    low = value(global_keys[0])
    high = value(global_keys[1]) if global_keys[1] else None

    window = None
    if window_keys:
        window_low, window_high = value(window_keys[0]), value(window_keys[1])
        size = round(value(window_keys[2]) / dbu)
        step = round(size * step_fraction(window_keys[3]))
        figures = []
        for box in windows(size, step):
            box_area = (db.Region(box) & boundary).area()
            figures.append((shapes.area(box) / box_area, box))
        worst = min(figures, key=lambda entry: entry[0])
        densest = max(figures, key=lambda entry: entry[0])
        below = sum(1 for entry in figures if entry[0] < window_low)
        above = sum(1 for entry in figures if entry[0] > window_high)
        window = dict(low=window_low, high=window_high, size=size * dbu, step=step * dbu,
                      count=len(figures), worst=worst, densest=densest, below=below, above=above,
                      figures=figures)

    meets = density >= low and (high is None or density <= high)
    if window:
        meets = meets and window["below"] == 0 and window["above"] == 0
    rows.append(dict(name=name, area=area, density=density, low=low, high=high, window=window, meets=meets))
    print(f"density: {name:9s} {100 * density:6.2f} %"
          + (f", worst window {100 * window['worst'][0]:6.2f} %" if window else "")
          + f" ({time.time() - started:.0f} s)", flush=True)

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def percent(ratio):
    return f"{100 * ratio:.2f}"


def limits(low, high):
    return f"{100 * low:g} to {100 * high:g}" if high is not None else f"{100 * low:g} or more"


def corner(box):
    return f"{box.left * dbu:.0f}, {box.bottom * dbu:.0f}"


with open(prefix + ".tsv", "w") as handle:
    handle.write("layer\tarea_um2\tdensity_pct\tglobal_min_pct\tglobal_max_pct\twindows\t"
                 "worst_window_pct\tworst_window_x_um\tworst_window_y_um\tdensest_window_pct\n")
    for row in rows:
        window = row["window"]
        fields = [row["name"], f"{row['area']:.1f}", percent(row["density"]), percent(row["low"]),
                  percent(row["high"]) if row["high"] is not None else ""]
        if window:
            fields += [str(window["count"]), percent(window["worst"][0]),
                       f"{window['worst'][1].left * dbu:.2f}", f"{window['worst'][1].bottom * dbu:.2f}",
                       percent(window["densest"][0])]
        else:
            fields += ["", "", "", "", ""]
        handle.write("\t".join(fields) + "\n")

with open(prefix + "_windows.tsv", "w") as handle:
    handle.write("layer\tx_um\ty_um\twidth_um\theight_um\tdensity_pct\n")
    for row in rows:
        if row["window"]:
            for ratio, box in row["window"]["figures"]:
                handle.write(f"{row['name']}\t{box.left * dbu:.2f}\t{box.bottom * dbu:.2f}\t"
                             f"{box.width() * dbu:.2f}\t{box.height() * dbu:.2f}\t{percent(ratio)}\n")

header = ["Layer", "Block (%)", "Limits (%)", "Worst window (%)", "Window at x, y (um)",
          "Densest window (%)", "Window limits (%)"]
table = []
for row in rows:
    window = row["window"]
    cells = [row["name"], percent(row["density"]), limits(row["low"], row["high"])]
    if window:
        cells += [percent(window["worst"][0]), corner(window["worst"][1]), percent(window["densest"][0]),
                  limits(window["low"], window["high"])]
    else:
        cells += ["-", "-", "-", "-"]
    table.append(cells)
widths = [max(len(column), *(len(cells[index]) for cells in table)) for index, column in enumerate(header)]
rule = " ".join("=" * width for width in widths)


def line(cells):
    text = []
    for index, (width, cell) in enumerate(zip(widths, cells)):
        text.append(cell.ljust(width) if index in (0, 2, 4, 6) else cell.rjust(width))
    return ("   " + " ".join(text)).rstrip()


sizes = sorted({(row["window"]["size"], row["window"]["step"]) for row in rows if row["window"]})
size_text = ", ".join(f"{size:g} x {size:g} um stepped by {step:g} um" for size, step in sizes)
count = max(row["window"]["count"] for row in rows if row["window"])
with open(prefix + ".rst", "w") as handle:
    handle.write(f".. Generated by scripts/density.py from {os.path.basename(gds_path)}.\n\n")
    handle.write(f"Generated by scripts/density.py from the {run} ({os.path.basename(gds_path)}), with the "
                 f"rule values of the kit's density deck. The block's area is its {boundary_name} "
                 f"({chip_area:,.0f} um2). The {count} windows are {size_text}, with the last row and "
                 f"column flush with the top and right edges, and each is named by its lower-left corner.\n\n")
    handle.write(".. table:: Layer density of the filled GDS\n\n")
    handle.write("   " + rule + "\n" + line(header) + "\n" + "   " + rule + "\n")
    for cells in table:
        handle.write(line(cells) + "\n")
    handle.write("   " + rule + "\n")

failing = [row["name"] for row in rows if not row["meets"]]
print(f"density: {len(rows)} layers in {time.time() - started:.0f} s, tables in {prefix}.rst and {prefix}.tsv")
print(f"density: outside the kit's limits on the block alone: {', '.join(failing) if failing else 'none'}")
