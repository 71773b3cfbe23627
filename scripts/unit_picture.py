# =============================================================================
# unit_picture.py : PNG of a DEF with cells coloured by unit
# =============================================================================
# Usage: $PYTHON_EXE scripts/unit_picture.py --def FILE.def --lef FILE.lef ...
#        --out FILE.png [--title TEXT] [--width 1800]

import argparse
import os
import re
import sys
import time
from collections import defaultdict

import pya


class PictureError(Exception):
    pass


# =============================================================================
# Classes and colours
# =============================================================================
# Units in data-flow order
UNIT_COLOURS = [
    ("u_reg_port",        0x17becf),
    ("u_core_reset",      0x393b79),
    ("u_reg_reset",       0x6b6ecf),
    ("u_event_ctrl",      0xbcbd22),
    ("u_hit_loader",      0x1f77b4),
    ("u_hit_mem_*",       0x9ec9f0),
    ("u_doublet_former",  0xff7f0e),
    ("u_seg_mem_*",       0xffc58a),
    ("u_angle_cut_array", 0x2ca02c),
    ("u_nbr_mem_*",       0x9be38c),
    ("u_ca_updater",      0xd62728),
    ("u_roi_projector",   0x9467bd),
    ("u_pixel_filter",    0xe377c2),
    ("u_pix_mem_*",       0xf9c3dc),
]
SPARE_COLOURS = [0x8c564b, 0x637939, 0xad494a, 0x7b4173, 0x3182bd, 0xe6550d]
TOP_LEVEL = "top level"
FLOW_ADDED = "flow added"
UNASSIGNED = "no unit found"
CLASS_COLOURS = {TOP_LEVEL: 0x8c6d31, FLOW_ADDED: 0xb4b4b4, UNASSIGNED: 0x505050}
MACRO_COLOUR = 0x000000
BACKGROUND = "#ffffff"

FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)_")
SYNTHESIS_NAME = re.compile(r"^_\d+_(_\d+)?$")
WRAPPER_INDEX = re.compile(r"_\d+$")

# Nets wider than this tell little about where a cell belongs.
VOTE_FANOUT_LIMIT = 64


def class_of(name):
    head, dot, _ = name.partition(".")
    if dot and head.startswith("u_"):
        return WRAPPER_INDEX.sub("_*", head)
    if SYNTHESIS_NAME.match(name):
        return None
    if "$" in name:
        return TOP_LEVEL
    return FLOW_ADDED


# =============================================================================
# LEF
# =============================================================================
def read_lef(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        master = None
        try:
            handle = open(path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise PictureError(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    sizes.setdefault(master, None)
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    try:
                        if words[2] != "BY":
                            raise ValueError
                        sizes[master] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise PictureError(f"{path}: bad SIZE of {master}")
                elif words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes, blocks


# =============================================================================
# DEF
# =============================================================================
def parse_component(statement, line_number):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        raise PictureError(f"DEF line {line_number}: bad component '{statement[:80]}'")
    name, master = words[1], words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                x = int(words[index + 2])
                y = int(words[index + 3])
                orient = words[index + 5]
            except (IndexError, ValueError):
                raise PictureError(f"DEF line {line_number}: bad location of {name}")
            return name, master, x, y, orient
    raise PictureError(f"DEF line {line_number}: {name} is not placed")


def read_def(path):
    units_per_micron = None
    die = None
    components = []
    nets = []
    section = None
    declared = {}
    statement = ""
    header = None
    ended = False
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise PictureError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue

            if section == "COMPONENTS":
                if text.startswith("END COMPONENTS"):
                    if statement:
                        raise PictureError(f"DEF line {line_number}: unterminated component")
                    section = None
                    continue
                statement = f"{statement} {text}" if statement else text
                if statement.endswith(";"):
                    components.append(parse_component(statement[:-1], line_number))
                    statement = ""
                continue

            # Only the connection list ahead of the first '+' is kept.
            if section == "NETS":
                if text.startswith("END NETS"):
                    section = None
                    continue
                if text.startswith("- "):
                    header = []
                    text = text[2:]
                if header is None:
                    continue
                words = text.split()
                stop = len(words)
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        stop = index
                        break
                header.extend(words[:stop])
                if stop < len(words):
                    members = [header[index + 1] for index in range(1, len(header) - 2, 4)
                               if header[index] == "(" and header[index + 1] != "PIN"]
                    nets.append(members)
                    header = None
                continue

            words = text.split() + [""] * 4
            try:
                if words[0] == "UNITS":
                    units_per_micron = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) < 4 or len(numbers) % 2:
                        raise ValueError
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "END" and words[1] == "DESIGN":
                    ended = True
            except ValueError:
                raise PictureError(f"DEF line {line_number}: cannot parse '{text[:80]}'")

    if section or not ended:
        raise PictureError(f"{path}: ends inside {section or 'the design'}, no END DESIGN")
    if units_per_micron is None or die is None:
        raise PictureError(f"{path}: no UNITS or DIEAREA")
    if "COMPONENTS" not in declared:
        raise PictureError(f"{path}: no COMPONENTS section")
    if not components:
        raise PictureError(f"{path}: COMPONENTS section is empty")
    if len(components) != declared["COMPONENTS"]:
        raise PictureError(f"{path}: {len(components)} components read, "
                           f"{declared['COMPONENTS']} declared")
    if "NETS" in declared and len(nets) != declared["NETS"]:
        raise PictureError(f"{path}: {len(nets)} nets read, {declared['NETS']} declared")
    return units_per_micron, die, components, nets


# =============================================================================
# Unit attribution
# =============================================================================
# Synthesis names most logic cells _N_ after flattening, so these take the unit
# of the named cells they connect to. Labels spread outwards from the named
# cells one net at a time, and each cell takes the weighted majority.
def attribute(names, classes, nets):
    index_of = {name: index for index, name in enumerate(names)}
    nets_of = defaultdict(list)
    members_of = []
    for members in nets:
        indices = [index_of[name] for name in members if name in index_of]
        if 2 <= len(indices) <= VOTE_FANOUT_LIMIT:
            for index in indices:
                nets_of[index].append(len(members_of))
            members_of.append(indices)

    labels = list(classes)
    frontier = [index for index, label in enumerate(labels) if label not in (None, FLOW_ADDED)]
    for index, label in enumerate(labels):
        if label == FLOW_ADDED:
            labels[index] = None
    while frontier:
        candidates = set()
        for index in frontier:
            for net in nets_of[index]:
                candidates.update(member for member in members_of[net] if labels[member] is None)
        assigned = {}
        for index in candidates:
            votes = defaultdict(float)
            for net in nets_of[index]:
                weight = 1.0 / (len(members_of[net]) - 1)
                for member in members_of[net]:
                    if labels[member] is not None and member != index:
                        votes[labels[member]] += weight
            assigned[index] = max(sorted(votes), key=votes.get)
        for index, label in assigned.items():
            labels[index] = label
        frontier = list(assigned)
    return labels


# =============================================================================
# Drawing
# =============================================================================
# Labels use the view's own bitmap font, whose size is fixed in pixels.
FONT_SIZE = 2
CHARACTER_PIXELS = 11
LINE_PIXELS = 18


def label(shapes, text, x, y, halign=0, valign=1):
    shape = pya.Text(text, pya.Trans(int(x), int(y)))
    shape.halign = halign
    shape.valign = valign
    shapes.insert(shape)


def draw(args, units_per_micron, die, components, sizes, blocks, classes):
    layout = pya.Layout()
    layout.dbu = 1.0 / units_per_micron
    top = layout.create_cell("units")

    order = [name for name, _ in UNIT_COLOURS]
    present = sorted(set(classes) - set(order) - set(CLASS_COLOURS))
    order += present + [TOP_LEVEL, UNASSIGNED, FLOW_ADDED]
    colours = dict(UNIT_COLOURS)
    colours.update(CLASS_COLOURS)
    for index, name in enumerate(present):
        colours[name] = SPARE_COLOURS[index % len(SPARE_COLOURS)]

    counts = defaultdict(int)
    layers = {}
    macros = []
    for (name, master, x, y, orient), unit in zip(components, classes):
        if FILL_MASTER.match(master):
            continue
        width, height = (round(value * units_per_micron) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.Box(x, y, x + width, y + height)
        if master in blocks:
            macros.append((name, box))
            continue
        counts[unit] += 1
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[unit]).insert(box)

    # Frame
    die_left, die_bottom, die_right, die_top = die
    die_width = die_right - die_left
    margin = 0.02 * die_width
    pixel = (die_width + 2 * margin) / args.width
    line = LINE_PIXELS * pixel
    die_layer = layout.layer(100, 0)
    top.shapes(die_layer).insert(pya.Box(*die))

    # Macros
    macro_layer = layout.layer(101, 0)
    label_layer = layout.layer(102, 0)
    labels = top.shapes(label_layer)
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        centre = box.center()
        if len(name) * CHARACTER_PIXELS * pixel < 0.95 * box.width():
            label(labels, name, centre.x, centre.y, 1)
        else:
            head, _, rest = name.partition(".")
            label(labels, head + ".", centre.x, centre.y + 0.5 * line, 1)
            label(labels, rest, centre.x, centre.y - 0.5 * line, 1)

    # Title
    title_y = die_top + 1.0 * line
    label(labels, args.title, die_left, title_y)

    # Legend
    entries = [(unit, counts[unit]) for unit in order if counts[unit]]
    entries.append(("SRAM macro", len(macros)))
    columns = 4
    rows = -(-len(entries) // columns)
    column_width = die_width / columns
    swatch = 0.7 * line
    for position, (unit, count) in enumerate(entries):
        row, column = divmod(position, columns)
        x = die_left + column * column_width
        y = die_bottom - (row + 1.2) * 1.3 * line
        key = pya.Box(int(x), int(y - swatch / 2), int(x + 2 * swatch), int(y + swatch / 2))
        top.shapes(macro_layer if unit == "SRAM macro" else layers[unit]).insert(key)
        label(labels, f"{unit}  {count}", x + 2.6 * swatch, y)
    note_y = die_bottom - (rows + 1.2) * 1.3 * line
    label(labels, "Cells named _N_ by synthesis are counted with the unit they connect to. "
                  "Fill cells are not drawn.", die_left, note_y)

    # View
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    styles = [(die_layer, 0x000000, 1, 1)]
    styles += [(layers[unit], colours[unit], 0, 0) for unit in reversed(order) if unit in layers]
    styles += [(macro_layer, MACRO_COLOUR, 1, 2), (label_layer, 0x000000, 1, 0)]
    for layer, colour, dither, frame_width in styles:
        properties = pya.LayerPropertiesNode()
        properties.source_layer = layout.get_info(layer).layer
        properties.source_datatype = 0
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("default-font-size", str(FONT_SIZE))
    view.max_hier()

    target = pya.DBox(
        (die_left - margin) * layout.dbu, (note_y - 1.0 * line) * layout.dbu,
        (die_right + margin) * layout.dbu, (title_y + 1.2 * line) * layout.dbu)
    height = int(round(args.width * target.height() / target.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, target, False)
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        raise PictureError(f"no picture written to {args.out}")
    return counts, len(macros), height


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="PNG of a DEF with cells coloured by unit")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title")
    parser.add_argument("--width", type=int, default=1800)
    args = parser.parse_args()
    args.title = args.title or args.def_path
    start = time.monotonic()

    sizes, blocks = read_lef(args.lef)
    units_per_micron, die, components, nets = read_def(args.def_path)
    for name, master, *_ in components:
        if master not in sizes:
            raise PictureError(f"master {master} of {name} is in none of the LEF files")
        if sizes[master] is None:
            raise PictureError(f"master {master} of {name} has no SIZE")

    names = [component[0] for component in components]
    named = [class_of(name) for name in names]
    drawn = [None if FILL_MASTER.match(component[1]) else unit
             for component, unit in zip(components, named)]
    found = attribute(names, drawn, nets) if nets else list(drawn)
    classes = [FLOW_ADDED if first == FLOW_ADDED else UNASSIGNED if unit is None else unit
               for first, unit in zip(named, found)]

    counts, macro_count, height = draw(args, units_per_micron, die, components,
                                       sizes, blocks, classes)

    by_name = defaultdict(int)
    for component, unit in zip(components, named):
        if unit is not None and not FILL_MASTER.match(component[1]) \
                and component[1] not in blocks:
            by_name[unit] += 1
    print(f"{'class':<20} {'named':>7} {'assigned':>9} {'cells':>7}")
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{unit:<20} {by_name[unit]:>7} {count - by_name[unit]:>9} {count:>7}")
    print(f"{'total':<20} {sum(by_name.values()):>7} "
          f"{sum(counts.values()) - sum(by_name.values()):>9} {sum(counts.values()):>7}")
    print(f"SRAM macros {macro_count}")
    print(f"unit_picture: wrote {args.out} ({args.width} x {height}) "
          f"in {time.monotonic() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except PictureError as error:
        sys.exit(f"unit_picture: {error}")
