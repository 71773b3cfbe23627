#!/usr/bin/env python3
"""Summary of a detailed router's violation report (a trial reading aid).

Counts the markers of a report written by detailed_route -output_drc by
type and layer, by what they are between (two nets, a net and an
obstruction or pin of no net), and by 200 um band of x, and lists the nets
that appear in most markers.

    python3 drc_markers.py route_drc.rpt

Fails (exit 1) on a missing or empty report and on a line it cannot read.
"""
import collections
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: drc_markers.py REPORT")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        sys.exit(f"drc_markers: {error}")
    markers = []
    current = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            current = {"type": text.split(":", 1)[1].strip(), "srcs": [], "layer": None, "box": None}
            markers.append(current)
        elif text.startswith("srcs:") and current is not None:
            current["srcs"] = text.split()[1:]
        elif text.startswith("bbox") and current is not None:
            found = re.match(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)", text)
            if not found:
                sys.exit(f"drc_markers: line {number} not read: {text}")
            current["box"] = tuple(float(found.group(i)) for i in range(1, 5))
            current["layer"] = found.group(5)
        elif text.startswith("comment") or text.startswith("congestion"):
            continue
        else:
            sys.exit(f"drc_markers: line {number} not read: {text}")
    if not markers:
        sys.exit("drc_markers: no marker in the report")
    for marker in markers:
        if marker["box"] is None:
            sys.exit(f"drc_markers: a {marker['type']} marker has no box")

    print(f"{len(markers)} markers")
    by_kind = collections.Counter((m["type"], m["layer"]) for m in markers)
    for (kind, layer), count in by_kind.most_common():
        print(f"  {count:7d}  {kind} on {layer}")
    between = collections.Counter()
    nets = collections.Counter()
    for m in markers:
        kinds = sorted({src.split(":", 1)[0] for src in m["srcs"]})
        named = [src for src in m["srcs"] if src.startswith("net:")]
        between["+".join(kinds) + (" (two nets)" if len(set(named)) > 1 else "")] += 1
        for src in set(named):
            nets[src[4:]] += 1
    print("between")
    for key, count in between.most_common():
        print(f"  {count:7d}  {key}")
    print("by 200 um band of x")
    bands = collections.Counter(int(m["box"][0] // 200) for m in markers)
    for band in sorted(bands):
        print(f"  {band * 200:5d} to {band * 200 + 200:5d} um  {bands[band]:6d}")
    print("nets in most markers")
    for net, count in nets.most_common(10):
        print(f"  {count:6d}  {net}")


if __name__ == "__main__":
    main()
