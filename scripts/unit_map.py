#!/usr/bin/env python3
# Unit map of a placed layout

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_units import UNIT_STYLE, MapDrawing, draw_legend, draw_macros, draw_units, load_design  # noqa: E402

parser = argparse.ArgumentParser(description="Draw the row cells coloured by unit, with the macros named.")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--netlist", required=True, help="synthesized netlist, for the names that synthesis gave")
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--title", default="")
args = parser.parse_args()

design = load_design(args.def_path, args.netlist, args.platform)
drawing = MapDrawing()

# draw the cells by unit, then the macros and die on top
unit_layers = draw_units(drawing, design)
outline_layer = drawing.layer(0x000000, hollow=True, width=2)
text_layer = drawing.layer(0x000000)
draw_macros(drawing, design, text_layer, outline_layer)
drawing.box(outline_layer, *design.die)

# add the legend
entries = [(unit_layers[unit], label) for unit, (label, _) in UNIT_STYLE.items()]
entries.append((outline_layer, "macro"))
view_box = draw_legend(drawing, design, entries, text_layer, args.title)
drawing.save(args.out, view_box, args.width)
