#!/usr/bin/env python3
# Static IR-drop map of one rail

import argparse
import csv
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_units import MapDrawing, draw_legend, draw_macros, load_design  # noqa: E402

parser = argparse.ArgumentParser(description="Draw the static IR drop of a supply net from the sign-off run's voltages.")
parser.add_argument("--def", dest="def_path", required=True, help="layout for the macro outlines")
parser.add_argument("--netlist", required=True)
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
parser.add_argument("--ir-dir", required=True, help="folder with NET.voltage.csv")
parser.add_argument("--net", required=True, help="VDD or VSS")
parser.add_argument("--supply", type=float, default=0.63, help="supply voltage, V")
parser.add_argument("--limit", type=float, default=3.0, help="limit on the drop, percent of the supply")
parser.add_argument("--bin", type=float, default=2.0, help="map bin edge, um")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--title", default="")
args = parser.parse_args()

# colour scale, from a small drop to the largest
PALETTE = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]

path = os.path.join(args.ir_dir, f"{args.net}.voltage.csv")
print(f"reading {path}")
with open(path, newline="") as table:
    reader = csv.reader(table)
    header = [name.strip().lower() for name in next(reader)]

    def column(*names):
        for name in names:
            if name in header:
                return header.index(name)
        sys.exit(f"ir_map: none of the columns {', '.join(names)} in {path}: {header}")

    instance_column = column("instance")
    x_column = column("x location", "x")
    y_column = column("y location", "y")
    volt_column = column("voltage")
    layer_column = header.index("layer") if "layer" in header else None
    nodes = []
    for row in reader:
        if not row:
            continue
        try:
            x, y, volts = float(row[x_column]), float(row[y_column]), float(row[volt_column])
        except (ValueError, IndexError):
            sys.exit(f"ir_map: unreadable line in {path}: {row}")
        layer = row[layer_column].strip() if layer_column is not None else ""
        nodes.append((row[instance_column].strip(), x, y, volts, layer))
if not nodes:
    sys.exit(f"ir_map: no nodes in {path}")
print(f"  {len(nodes)} nodes on layers {', '.join(sorted({n[4] for n in nodes}))}")

# Node positions may be in database units; the die in um tells which.
design = load_design(args.def_path, args.netlist, args.platform)
scale = 1.0
if max(n[1] for n in nodes) > 10 * design.die[2]:
    scale = 1.0 / design.dbu

# Drop of each node in mV, the ground rail's rise counted alike. A macro has one node, at its
# centre, and is drawn whole in its colour.
cells = []
macros = []
for instance, x, y, volts, layer in nodes:
    drop = 1000 * ((args.supply - volts) if args.net != "VSS" else volts)
    component = design.components.get(instance)
    if component is not None and component.kind == "macro":
        macros.append((component, drop))
    else:
        cells.append((instance, x * scale, y * scale, drop, layer))
if not cells:
    sys.exit(f"ir_map: no row-cell nodes in {path}")
limit_mv = 10 * args.limit * args.supply


def percent(drop):
    return drop / (10 * args.supply)


worst_cell = max(cells, key=lambda node: node[3])
print(f"  largest drop at a row cell {worst_cell[3]:.2f} mV ({percent(worst_cell[3]):.2f}%) at "
      f"({worst_cell[1]:.1f}, {worst_cell[2]:.1f}) um, {worst_cell[0]}")
worst_macro = max(macros, key=lambda item: item[1]) if macros else None
if worst_macro:
    print(f"  largest drop at a macro {worst_macro[1]:.2f} mV ({percent(worst_macro[1]):.2f}%), {worst_macro[0].name}")
for component, drop in sorted(macros, key=lambda item: -item[1]):
    print(f"    {component.name:32s} {drop:6.2f} mV")
print(f"  limit {limit_mv:.1f} mV")

# keep the largest drop in each bin, over all layers
bins = defaultdict(float)
for _, x, y, drop, _ in cells:
    key = (int(x // args.bin), int(y // args.bin))
    bins[key] = max(bins[key], drop)
values = list(bins.values()) + [drop for _, drop in macros]
top = max(values)
low = min(values)
step = (top - low) / len(PALETTE) if top > low else 1.0


def level_of(drop):
    return min(len(PALETTE) - 1, int((drop - low) / step))


drawing = MapDrawing()
layers = [drawing.layer(colour) for colour in PALETTE]
for (bx, by), drop in bins.items():
    drawing.box(layers[level_of(drop)], bx * args.bin, by * args.bin, (bx + 1) * args.bin, (by + 1) * args.bin)
for component, drop in macros:
    drawing.box(layers[level_of(drop)], component.x, component.y,
                component.x + component.width, component.y + component.height)
outline_layer = drawing.layer(0x000000, hollow=True, width=1)
text_layer = drawing.layer(0x000000)
peak_layer = drawing.layer(0x000000, hollow=True, width=3)
draw_macros(drawing, design, text_layer, outline_layer)
drawing.box(outline_layer, *design.die)
marker = 0.015 * (design.die[2] - design.die[0])
x, y = worst_cell[1], worst_cell[2]
drawing.box(peak_layer, x - marker, y - marker, x + marker, y + marker)

# add the legend, largest drop first
entries = []
for level in reversed(range(len(PALETTE))):
    start = low + level * step
    entries.append((layers[level], f"{start:.2f} to {start + step:.2f} mV"))
if worst_macro:
    entries.append((None, f"macro {worst_macro[0].name.split('.')[1]}: {worst_macro[1]:.2f} mV, {percent(worst_macro[1]):.2f}%"))
entries.append((peak_layer, f"row cells: {worst_cell[3]:.2f} mV, {percent(worst_cell[3]):.2f}%"))
entries.append((None, f"limit {limit_mv:.1f} mV, {args.limit:.0f}% of {args.supply:.2f} V"))
entries.append((None, f"largest drop in each {args.bin:.0f} um square"))
view_box = draw_legend(drawing, design, entries, text_layer, args.title)
drawing.save(args.out, view_box, args.width)
