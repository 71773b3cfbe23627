#!/usr/bin/env python3
# =============================================================================
# check_abstract.py : reserved tracks, layers and pins of the abstract
# =============================================================================
#
# Usage: scripts/check_abstract.py ABSTRACT_LEF FINAL_DEF TECH_LEF

import bisect
import sys

BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = {"TopMetal2", "TopVia2"}
EDGE_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal4", "south": "Metal4"}
SUPPLY_LAYER = "TopMetal1"
EXAMPLES = 10


class ParseError(Exception):
    pass


def fail(message):
    print(f"check_abstract: FAIL {message}")
    sys.exit(1)


def microns(word, line, scale):
    try:
        return round(float(word) * scale)
    except ValueError:
        raise ParseError(f"line {line}: '{word}' is not a number")


# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Every statement must be one the abstract writer produces, so that a shape
# the check cannot read is never passed over.
def read_abstract(path, scale):
    tokens = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                tokens.append((word, number))

    macros = []
    stack = []
    layer = None
    ended = False
    position = 0

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position][0] != ";":
            position += 1
        if position == len(tokens):
            raise ParseError(f"line {tokens[start][1]}: statement without ';'")
        position += 1
        return [word for word, _ in tokens[start:position - 1]]

    while position < len(tokens):
        word, line = tokens[position]
        if ended:
            raise ParseError(f"line {line}: '{word}' after END LIBRARY")
        context = stack[-1][0] if stack else "LIBRARY"
        following = tokens[position + 1][0] if position + 1 < len(tokens) else None

        # Block ends
        if word == "END":
            if context in ("PORT", "OBS"):
                stack.pop()
                layer = None
                position += 1
            elif context in ("MACRO", "PIN"):
                if following != stack[-1][1]:
                    raise ParseError(f"line {line}: END {following} closes {context} {stack[-1][1]}")
                stack.pop()
                position += 2
            elif following == context:
                if context == "LIBRARY":
                    ended = True
                else:
                    stack.pop()
                position += 2
            else:
                raise ParseError(f"line {line}: END {following} inside {context}")
            continue

        # Block starts
        if context == "LIBRARY" and word == "MACRO" and following:
            macros.append({"name": following, "size": None, "pins": {}, "obs": []})
            stack.append(("MACRO", following))
            position += 2
            continue
        if context == "LIBRARY" and word == "UNITS":
            stack.append(("UNITS",))
            position += 1
            continue
        if context == "MACRO" and word == "PIN" and following:
            macros[-1]["pins"][following] = {"use": "SIGNAL", "shapes": []}
            stack.append(("PIN", following))
            position += 2
            continue
        if context == "MACRO" and word == "OBS":
            stack.append(("OBS",))
            position += 1
            continue
        if context == "PIN" and word == "PORT":
            stack.append(("PORT",))
            position += 1
            continue

        # Statements
        words = statement()
        keyword = words[0]
        if context == "LIBRARY" and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            continue
        if context == "UNITS" and words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
            continue
        if context == "MACRO" and keyword in ("FOREIGN", "CLASS", "SYMMETRY"):
            continue
        if context == "MACRO" and keyword == "ORIGIN" and len(words) == 3:
            if microns(words[1], line, scale) != 0 or microns(words[2], line, scale) != 0:
                raise ParseError(f"line {line}: ORIGIN {words[1]} {words[2]}, only 0 0 is read")
            continue
        if context == "MACRO" and keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macros[-1]["size"] = (microns(words[1], line, scale), microns(words[3], line, scale))
            continue
        if context == "PIN" and keyword in ("DIRECTION", "SHAPE") and len(words) == 2:
            continue
        if context == "PIN" and keyword == "USE" and len(words) == 2:
            macros[-1]["pins"][stack[-1][1]]["use"] = words[1]
            continue
        if context in ("PORT", "OBS") and keyword == "LAYER" and len(words) >= 2:
            options = words[2:]
            while options:
                if options[0] == "EXCEPTPGNET":
                    options = options[1:]
                elif options[0] in ("SPACING", "DESIGNRULEWIDTH") and len(options) >= 2:
                    microns(options[1], line, scale)
                    options = options[2:]
                else:
                    raise ParseError(f"line {line}: LAYER option '{' '.join(options)}' not read")
            layer = words[1]
            if layer in CHIP_LAYERS:
                macros[-1].setdefault("chip_layers", []).append(f"{layer} at line {line}")
            continue
        if context in ("PORT", "OBS") and keyword == "RECT" and len(words) == 5:
            if layer is None:
                raise ParseError(f"line {line}: RECT before any LAYER")
            x0, y0, x1, y1 = (microns(value, line, scale) for value in words[1:])
            shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), line)
            if context == "OBS":
                macros[-1]["obs"].append(shape)
            else:
                macros[-1]["pins"][stack[-2][1]]["shapes"].append(shape)
            continue
        raise ParseError(f"line {line}: '{' '.join(words)}' inside {context} not read")

    if not ended or stack:
        raise ParseError("file ends before END LIBRARY")
    return macros


# -----------------------------------------------------------------------------
# Routed design and kit
# -----------------------------------------------------------------------------
# Units, die, Metal5 tracks and pin names come from the header and PINS
# section of the routed DEF.
def read_design(path):
    units = die = tracks = None
    pins = set()
    in_pins = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(points) != 4:
                    fail(f"{path}: DIEAREA is not a rectangle")
                die = points
            elif words[:2] == ["TRACKS", "Y"] and "LAYER" in words and "Metal5" in words[words.index("LAYER"):]:
                if tracks is not None:
                    fail(f"{path}: more than one TRACKS Y statement for Metal5")
                try:
                    tracks = (int(words[2]), int(words[4]), int(words[6]))
                except (IndexError, ValueError):
                    fail(f"{path}: TRACKS statement '{line.strip()}' not read")
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                pins.add(words[1])
    if units is None or die is None or tracks is None or not pins:
        fail(f"{path}: units, DIEAREA, Metal5 TRACKS Y or PINS missing")
    return units, die, tracks, pins


def read_metal5_rules(path, scale):
    width = None
    spacings = []
    inside = table = skipping = False
    with open(path) as tech:
        for line in tech:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if words == ["LAYER", "Metal5"]:
                inside = True
                continue
            if not inside or not words:
                continue
            if words == ["END", "Metal5"]:
                break
            if skipping or words[0] == "PROPERTY":
                skipping = ";" not in words
                continue
            if words[0] == "SPACINGTABLE":
                table = True
            elif table and words[0] == "WIDTH":
                spacings += [microns(word, 0, scale) for word in words[2:] if word != ";"]
            elif words[0] == "WIDTH":
                width = microns(words[1], 0, scale)
            elif words[0] == "SPACING":
                spacings.append(microns(words[1], 0, scale))
            if table and ";" in words:
                table = False
    if width is None or not spacings:
        fail(f"{path}: Metal5 WIDTH or spacing missing")
    return width, min(spacings)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def main():
    if len(sys.argv) != 4:
        fail("usage: check_abstract.py ABSTRACT_LEF FINAL_DEF TECH_LEF")
    abstract_path, design_path, tech_path = sys.argv[1:]
    for path in sys.argv[1:]:
        try:
            open(path).close()
        except OSError as error:
            fail(f"{path}: {error.strerror}")

    units, die, (start, count, step), design_pins = read_design(design_path)
    try:
        width, spacing = read_metal5_rules(tech_path, units)
    except ParseError as error:
        fail(f"{tech_path}: Metal5 rule not read ({error})")
    try:
        macros = read_abstract(abstract_path, units)
    except ParseError as error:
        fail(f"{abstract_path} {error}")
    if len(macros) != 1:
        fail(f"{abstract_path}: {len(macros)} macros, one expected")
    macro = macros[0]
    print(f"check_abstract: {abstract_path}, macro {macro['name']}, against {design_path}")

    def um(value):
        return f"{value / units:.3f}"

    # Outline
    if die[0] != 0 or die[1] != 0:
        fail(f"{design_path}: die does not start at 0 0")
    die_width, die_height = die[2], die[3]
    if macro["size"] != (die_width, die_height):
        fail(f"SIZE {macro['size']} differs from the die {die_width} x {die_height} (DEF units)")
    errors = {}

    def error(rule, message):
        errors.setdefault(rule, []).append(message)

    def inside(shape):
        _, x0, y0, x1, y1, _ = shape
        return 0 <= x0 < x1 <= die_width and 0 <= y0 < y1 <= die_height

    # Reserved tracks
    reserved = [start + index * step for index in range(0, count, 4)]
    keep = width // 2 + spacing
    print(f"check_abstract:   {len(reserved)} reserved Metal5 tracks, y {um(reserved[0])} to"
          f" {um(reserved[-1])} um, pitch {um(4 * step)} um")
    print(f"check_abstract:   keep-out {um(keep)} um each side of a track"
          f" (wire {um(width)} um, spacing {um(spacing)} um)")

    # Every Metal5 shape, pins included, against the bands
    shapes = list(macro["obs"])
    for pin in macro["pins"].values():
        shapes += pin["shapes"]
    nearest = None
    obstructed = set()
    for layer, x0, y0, x1, y1, line in shapes:
        if layer != "Metal5":
            continue
        index = bisect.bisect_right(reserved, y0 - keep)
        hits = reserved[index:bisect.bisect_left(reserved, y1 + keep)]
        if hits:
            obstructed.update(hits)
            error("tracks", f"Metal5 shape at line {line} (y {um(y0)} to {um(y1)}) reaches into"
                            f" the keep-out of the track at y {um(hits[0])}, {len(hits)} tracks in all")
        for track in reserved[max(index - 1, 0):index + 1]:
            gap = max(y0 - (track + width // 2), (track - width // 2) - y1)
            nearest = gap if nearest is None else min(nearest, gap)

    # Obstructions
    layers = {}
    for shape in macro["obs"]:
        layers[shape[0]] = layers.get(shape[0], 0) + 1
        if not inside(shape):
            error("outline", f"{shape[0]} obstruction at line {shape[5]} outside the block")
    print("check_abstract:   obstructions " + ", ".join(f"{layer} {number}" for layer, number in layers.items()))
    for layer in BLOCK_LAYERS:
        if layer not in layers:
            error("layers", f"no obstruction on {layer}")
    for place in macro.get("chip_layers", []):
        error("chip", f"LAYER {place}")
    print(f"check_abstract:   {len(obstructed)} of {len(reserved)} reserved tracks obstructed")
    if nearest is not None and nearest >= 0:
        print(f"check_abstract:   nearest Metal5 shape {um(nearest)} um from a reserved wire")
    elif nearest is not None:
        print("check_abstract:   Metal5 shapes overlap reserved wires")

    # Pins
    names = set(macro["pins"])
    for name in sorted(design_pins - names):
        error("pins", f"pin {name} of the design missing")
    for name in sorted(names - design_pins):
        error("pins", f"pin {name} not in the design")
    edges = {}
    supplies = []
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            error("pins", f"pin {name} has no shape")
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(f"{name} {len(pin['shapes'])}")
            for shape in pin["shapes"]:
                if shape[0] != SUPPLY_LAYER or not inside(shape):
                    error("pins", f"supply pin {name}: {shape[0]} shape at line {shape[5]}"
                                  f" not on {SUPPLY_LAYER} inside the block")
            continue
        for layer, x0, y0, x1, y1, line in pin["shapes"]:
            touched = [edge for edge, on in (("west", x0 == 0), ("east", x1 == die_width),
                                             ("south", y0 == 0), ("north", y1 == die_height)) if on]
            if len(touched) != 1 or not inside((layer, x0, y0, x1, y1, line)):
                error("pins", f"pin {name}: shape at line {line} is not on one die edge")
            elif layer != EDGE_LAYERS[touched[0]]:
                error("pins", f"pin {name}: {layer} on the {touched[0]} edge,"
                              f" {EDGE_LAYERS[touched[0]]} expected")
            else:
                edges[f"{touched[0]} {layer}"] = edges.get(f"{touched[0]} {layer}", 0) + 1
    print(f"check_abstract:   {len(names)} pins, {len(design_pins)} in the design; signal shapes "
          + ", ".join(f"{edge} {number}" for edge, number in sorted(edges.items())))
    print("check_abstract:   supply pin shapes " + (", ".join(supplies) or "none"))
    if not supplies:
        error("pins", "no supply pin")

    # Summary
    for messages in errors.values():
        for message in messages[:EXAMPLES]:
            print(f"check_abstract:   {message}")
    rules = [("tracks", "Metal5 shapes on reserved tracks"),
             ("chip", "TopMetal2 and TopVia2 layers"),
             ("pins", "pin faults"),
             ("layers", "block layers without obstruction"),
             ("outline", "obstructions outside the block")]
    for rule, title in rules:
        print(f"check_abstract: {title:<36} {len(errors.get(rule, []))}")
    if errors:
        fail(f"{sum(1 for rule, _ in rules if rule in errors)} of the rules broken")
    print("check_abstract: PASS")


if __name__ == "__main__":
    main()
