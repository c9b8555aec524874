#!/usr/bin/env python3
# Congestion map after global route

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_units import MapDrawing, draw_legend, draw_macros, draw_units, load_design  # noqa: E402

parser = argparse.ArgumentParser(description="Mark the gcell edges that the global router left over capacity.")
parser.add_argument("--def", dest="def_path", required=True, help="layout for the faint unit background")
parser.add_argument("--netlist", required=True)
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
parser.add_argument("--report", required=True, help="congestion report of the first global route")
parser.add_argument("--repaired", help="congestion report after repair and rerouting")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--title", default="")
parser.add_argument("--by-direction", action="store_true",
                    help="mark vertical edges of the first report apart from horizontal ones")
args = parser.parse_args()


def read_report(path):
    """Return (direction, capacity, overflow, box) for each congested gcell edge."""
    entries = []
    direction = capacity = overflow = None
    with open(path) as report:
        for line in report:
            match = re.match(r"violation type: (\w+) congestion", line)
            if match:
                direction = match.group(1)
                continue
            match = re.search(r"capacity:(\d+) usage:(\d+) (?:congestion|overflow):(\d+)", line)
            if match:
                capacity, overflow = int(match.group(1)), int(match.group(3))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                if direction is None or capacity is None:
                    sys.exit(f"congestion_map: entry without type or capacity in {path}: {line.strip()}")
                entries.append((direction, capacity, overflow, tuple(float(v) for v in match.groups())))
                direction = capacity = overflow = None
    print(f"read {len(entries)} congested gcell edges from {path}")
    return entries


first = read_report(args.report)
repaired = read_report(args.repaired) if args.repaired else []

design = load_design(args.def_path, args.netlist, args.platform)
drawing = MapDrawing()
draw_units(drawing, design, fade=0.8)
outline_layer = drawing.layer(0x606060, hollow=True, width=1)
text_layer = drawing.layer(0x404040)
draw_macros(drawing, design, text_layer, outline_layer)
drawing.box(outline_layer, *design.die)

# A gcell is about half a micron, so each marker is drawn larger, centred on its gcell.
marker = 0.012 * (design.die[2] - design.die[0])
first_layer = drawing.layer(0xd62728)
repaired_layer = drawing.layer(0x1f3fbf, hollow=True, width=2)
vertical_layer = drawing.layer(0x2ca02c) if args.by_direction else first_layer
for entries, size in ((first, marker), (repaired, 1.6 * marker)):
    for direction, _, _, (x1, y1, x2, y2) in entries:
        if entries is repaired:
            layer = repaired_layer
        else:
            layer = vertical_layer if direction == "Vertical" else first_layer
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        drawing.box(layer, x - size / 2, y - size / 2, x + size / 2, y + size / 2)

# add the legend
over = sum(overflow for _, _, overflow, _ in first)
if args.by_direction:
    entries = []
    for direction, layer in (("Horizontal", first_layer), ("Vertical", vertical_layer)):
        edges = [overflow for kind, _, overflow, _ in first if kind == direction]
        print(f"{direction.lower()}: {len(edges)} edges, {sum(edges)} tracks")
        entries.append((layer, f"global route, {direction.lower()}: {len(edges)} edges, {sum(edges)} tracks over"))
else:
    entries = [(first_layer, f"global route: {len(first)} edges, {over} tracks over adjusted capacity")]
if args.repaired:
    over = sum(overflow for _, _, overflow, _ in repaired)
    entries.append((repaired_layer, f"after repair: {len(repaired)} edges, {over} tracks"))
entries.append((None, "markers not to scale"))
entries.append((None, "units faint as in the unit map"))
view_box = draw_legend(drawing, design, entries, text_layer, args.title)
drawing.save(args.out, view_box, args.width)
