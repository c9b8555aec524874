#!/usr/bin/env python3
# Map of an ECO's added and removed cells

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_units import MapDrawing, default_lefs, draw_legend, draw_macros, draw_units, load_design  # noqa: E402
from layout_units import PHYSICAL_CELL, read_def, read_lef_sizes  # noqa: E402

parser = argparse.ArgumentParser(description="Draw the cells that an ECO added and removed over its start layout.")
parser.add_argument("--start", required=True, help="final DEF of the layout that the ECO starts from")
parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the ECO")
parser.add_argument("--netlist", required=True, help="synthesized netlist of the ECO, for the units")
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--title", default="")
args = parser.parse_args()

design = load_design(args.def_path, args.netlist, args.platform)
print(f"reading {args.start}")
start = read_def(args.start, read_lef_sizes(default_lefs(args.platform)))

# compare the two cell lists by name, without taps and fill
added = [c for name, c in design.components.items() if name not in start.components and c.kind not in ("macro", "physical")]
removed = [c for name, c in start.components.items() if name not in design.components and not PHYSICAL_CELL.match(c.master)]
print(f"  {len(added)} cells added, {len(removed)} removed")
if not added:
    sys.exit("eco_map: FAIL, the two layouts have the same cells")

# draw the layout faded, then the removed and added cells, the macros and the die on top
drawing = MapDrawing()
draw_units(drawing, design, fade=0.8)
removed_layer = drawing.layer(0x1f4fd8)
added_layer = drawing.layer(0xd81f1f)
for layer, cells in ((removed_layer, removed), (added_layer, added)):
    for cell in cells:
        drawing.box(layer, cell.x, cell.y, cell.x + cell.width, cell.y + cell.height)
outline_layer = drawing.layer(0x000000, hollow=True, width=2)
text_layer = drawing.layer(0x000000)
draw_macros(drawing, design, text_layer, outline_layer)
drawing.box(outline_layer, *design.die)

# add the legend
entries = [(added_layer, f"added ({len(added)})"), (removed_layer, f"removed ({len(removed)})"),
           (outline_layer, "macro")]
view_box = draw_legend(drawing, design, entries, text_layer, args.title)
drawing.save(args.out, view_box, args.width)
print(f"wrote {args.out}")
