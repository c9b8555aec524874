#!/usr/bin/env python3
# Row fill by region

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_units import MACRO_MASTERS, default_lefs, read_def, read_lef_sizes  # noqa: E402

parser = argparse.ArgumentParser(description="Standard-cell area over the free row area, by region of the core.")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
parser.add_argument("--columns", type=int, default=3, help="core split into this many columns, west to east")
parser.add_argument("--bands", type=int, default=2, help="and this many bands, south to north")
parser.add_argument("--bin", type=float, default=10.0, help="side of the square bins for the fullest bin, um")
parser.add_argument("--region", nargs=5, action="append", default=[], metavar=("NAME", "X1", "Y1", "X2", "Y2"),
                    help="a named region, um")
parser.add_argument("--out", required=True)
parser.add_argument("--label", default="")
args = parser.parse_args()


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


# Read the rows, which the DEF reader leaves out. The floorplan cuts them at the macros and their
# halos, so their area is the free row area.
rows = []
dbu = 1000
with open(args.def_path) as text:
    for line in text:
        if line.startswith("UNITS"):
            dbu = int(line.split()[3])
        match = re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", line)
        if match:
            x, y, count, step = (int(value) for value in match.groups())
            rows.append((x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + 0.270))
        elif line.startswith("COMPONENTS"):
            break
if not rows:
    sys.exit(f"row_fill: no ROW statement in {args.def_path}")
core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))

design = read_def(args.def_path, read_lef_sizes(default_lefs(args.platform)))
macros = [c for c in design.components.values() if c.master in MACRO_MASTERS]
cells = [c for c in design.components.values()
         if c.master not in MACRO_MASTERS and not re.match(r"^(FILLER|DECAP)", c.master)]
missing = [c.name for c in cells if c.area == 0]
if missing:
    sys.exit(f"row_fill: {len(missing)} cells without a LEF size, first {missing[0]}")
print(f"row_fill: {len(cells)} cells, {len(macros)} macros, core {core}")


def fill(box):
    """Cell area, free row area and fill of a box."""
    free = sum(overlap(row, box) for row in rows)
    used = sum(overlap((c.x, c.y, c.x + c.width, c.y + c.height), box) for c in cells)
    return used, free, (100.0 * used / free if free > 0 else 0.0)


# fill of the core, named regions and the grid of columns and bands
regions = [("core", core)]
for name, *numbers in args.region:
    regions.append((name, tuple(float(n) for n in numbers)))
width = (core[2] - core[0]) / args.columns
height = (core[3] - core[1]) / args.bands
for band in range(args.bands):
    for column in range(args.columns):
        box = (core[0] + column * width, core[1] + band * height,
               core[0] + (column + 1) * width, core[1] + (band + 1) * height)
        regions.append((f"column {column + 1} of {args.columns}, band {band + 1} of {args.bands}", box))

lines = [f"# {args.label or args.def_path}",
         "# region, box x1 y1 x2 y2 (um), cell area (um2), free row area (um2), fill (%)"]
for name, box in regions:
    used, free, percent = fill(box)
    line = f"{name:<28} {box[0]:7.2f} {box[1]:7.2f} {box[2]:7.2f} {box[3]:7.2f} {used:9.1f} {free:9.1f} {percent:6.1f}"
    lines.append(line)
    print(line)

# The fullest bin takes each cell whole by its centre, since cells are far smaller than a bin.
columns = int((core[2] - core[0]) // args.bin)
bands = int((core[3] - core[1]) // args.bin)
used = [[0.0] * columns for _ in range(bands)]
for cell in cells:
    x, y = cell.center
    column, band = int((x - core[0]) // args.bin), int((y - core[1]) // args.bin)
    if 0 <= column < columns and 0 <= band < bands:
        used[band][column] += cell.area
best = None
for band in range(bands):
    for column in range(columns):
        box = (core[0] + column * args.bin, core[1] + band * args.bin,
               core[0] + (column + 1) * args.bin, core[1] + (band + 1) * args.bin)
        free = sum(overlap(row, box) for row in rows if row[1] < box[3] and row[3] > box[1])
        if free >= 0.5 * args.bin * args.bin:
            percent = 100.0 * used[band][column] / free
            if best is None or percent > best[1]:
                best = (box, percent)
if best is None:
    sys.exit("row_fill: no bin with half its rows free")
line = f"fullest {args.bin:g} um bin at {best[0][0]:.1f} {best[0][1]:.1f}: {best[1]:.1f}%"
lines.append(line)
print(line)

with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"wrote {args.out}")
