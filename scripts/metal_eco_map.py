#!/usr/bin/env python3
# Map of a metal-only change's nets and spare cells

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_units import MapDrawing, draw_legend, draw_macros, draw_units, load_design, unescape  # noqa: E402

# wire colour and drawn width in um of each routing layer that a change may use
WIRE_STYLE = {"M1": (0x2ca02c, 0.2), "M2": (0x1f77b4, 0.2), "M3": (0xff7f0e, 0.3), "M4": (0x9467bd, 0.3)}
# A spare cell is 1 to 3 um wide, a few pixels in the picture, so each used one gets a ring this far out.
MARK_MARGIN = 1.5

parser = argparse.ArgumentParser(description="Draw a metal-only change's nets and used spare cells over its layout.")
parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the change")
parser.add_argument("--netlist", required=True, help="synthesized netlist of the base, for the units")
parser.add_argument("--edits", required=True, help="edit report, whose 'used' lines name the spare cells taken")
parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
parser.add_argument("--out", required=True)
parser.add_argument("--zoom-out", help="second picture, of the box around the change alone")
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--title", default="")
args = parser.parse_args()

# read the spares used, under their new names where the edit renamed them, and the changed nets
used = {}
renamed = {}
with open(args.edits) as report:
    for line in report:
        words = line.split()
        if words[:1] == ["used"] and len(words) > 3:
            used[words[1]] = words[2]
        elif "renamed" in words[:-1]:
            at = words.index("renamed")
            renamed[words[at - 1]] = words[at + 1]
used = {renamed.get(name, name): kind for name, kind in used.items()}
changed = {line.strip() for line in open(args.changed) if line.strip()}
print(f"metal_eco_map: {len(used)} spare cells used, {len(changed)} changed nets")
if not used or not changed:
    sys.exit("metal_eco_map: FAIL, no used spare or no changed net in the reports")

design = load_design(args.def_path, args.netlist, args.platform)
missing = sorted(name for name in used if name not in design.components)
if missing:
    sys.exit(f"metal_eco_map: FAIL, used spares not in the DEF: {' '.join(missing[:5])}")


def wires(path, names):
    """Routed segments of the named nets, as (layer, x1, y1, x2, y2) in um."""
    segments = {}
    dbu = 1000
    in_nets = False
    net = None
    layer = None
    last = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "NETS":
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                break
            if not in_nets:
                continue
            if words[0] == "-":
                name = unescape(words[1])
                net = name if name in names else None
                layer = None
                if net:
                    segments[net] = []
                continue
            if net is None:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    layer = words[index + 1]
                    last = None
                    index += 2
                    continue
                if word == "(" and layer is not None:
                    x, y = words[index + 1], words[index + 2]
                    point = (float(x) / dbu if x != "*" else last[0], float(y) / dbu if y != "*" else last[1])
                    if last is not None and point != last:
                        segments[net].append((layer, *last, *point))
                    last = point
                    index = words.index(")", index) + 1
                    continue
                if word == "RECT":
                    index = words.index(")", index) + 1
                    continue
                index += 1
            if words[-1] == ";":
                net = None
    return segments


segments = wires(args.def_path, changed)
unrouted = sorted(changed - set(segments))
if unrouted:
    sys.exit(f"metal_eco_map: FAIL, changed nets not in the DEF: {' '.join(unrouted[:5])}")
by_layer = {}
for net_segments in segments.values():
    for layer, *box in net_segments:
        by_layer.setdefault(layer, []).append(box)
other = sorted(set(by_layer) - set(WIRE_STYLE))
if other:
    sys.exit(f"metal_eco_map: FAIL, changed nets routed on {' '.join(other)}, outside M1 to M4")
print("metal_eco_map: segments by layer: " + ", ".join(f"{layer} {len(boxes)}" for layer, boxes in sorted(by_layer.items())))

# draw the layout faded, the spares left over, the changed wires and the used spares
drawing = MapDrawing()
draw_units(drawing, design, fade=0.85)
spare_layer = drawing.layer(0x808080)
spares = [cell for name, cell in design.components.items() if name.startswith("spare_cell_") and name not in used]
if not spares:
    sys.exit("metal_eco_map: FAIL, no spare cell left in the DEF")
for cell in spares:
    drawing.box(spare_layer, cell.x, cell.y, cell.x + cell.width, cell.y + cell.height)
wire_layers = {}
for layer, (colour, width) in WIRE_STYLE.items():
    wire_layers[layer] = drawing.layer(colour)
    for x1, y1, x2, y2 in by_layer.get(layer, []):
        half = width / 2
        drawing.box(wire_layers[layer], min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
used_layer = drawing.layer(0xd81f1f)
ring_layer = drawing.layer(0xd81f1f, hollow=True, width=2)
for name in used:
    cell = design.components[name]
    drawing.box(used_layer, cell.x, cell.y, cell.x + cell.width, cell.y + cell.height)
    drawing.box(ring_layer, cell.x - MARK_MARGIN, cell.y - MARK_MARGIN, cell.x + cell.width + MARK_MARGIN,
                cell.y + cell.height + MARK_MARGIN)
outline_layer = drawing.layer(0x000000, hollow=True, width=2)
text_layer = drawing.layer(0x000000)
draw_macros(drawing, design, text_layer, outline_layer)
drawing.box(outline_layer, *design.die)

# add the legend
kinds = {}
for kind in used.values():
    kinds[kind] = kinds.get(kind, 0) + 1
entries = [(used_layer, f"{len(used)} spares used (" + ", ".join(f"{count} {kind}" for kind, count in
                                                                sorted(kinds.items())) + ")"),
           (spare_layer, f"{len(spares)} spares left")]
entries += [(wire_layers[layer], f"changed nets on {layer} ({len(by_layer.get(layer, []))} segments)")
            for layer in WIRE_STYLE]
entries += [(outline_layer, "macro")]
view_box = draw_legend(drawing, design, entries, text_layer, args.title)

# Save the box around every changed wire and used spare first, 5 um wider on each side and its longer
# side at the given width, from a copy of the drawing, because a saved layout is freed with its view.
if args.zoom_out:
    boxes = [box for boxes in by_layer.values() for box in boxes]
    boxes += [(cell.x, cell.y, cell.x + cell.width, cell.y + cell.height) for cell in
              (design.components[name] for name in used)]
    x1, y1 = min(min(box[0], box[2]) for box in boxes), min(min(box[1], box[3]) for box in boxes)
    x2, y2 = max(max(box[0], box[2]) for box in boxes), max(max(box[1], box[3]) for box in boxes)
    print(f"metal_eco_map: the change spans x {x1:.1f} to {x2:.1f} um, y {y1:.1f} to {y2:.1f} um")
    whole = drawing.layout
    drawing.layout = whole.dup()
    zoom_width = round(args.width * min(1.0, (x2 - x1 + 10) / (y2 - y1 + 10)))
    drawing.save(args.zoom_out, (x1 - 5, y1 - 5, x2 + 5, y2 + 5), zoom_width)
    drawing.layout = whole

drawing.save(args.out, view_box, args.width)
print(f"metal_eco_map: {len(segments)} nets drawn, wrote {args.out}")
