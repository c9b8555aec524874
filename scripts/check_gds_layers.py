#!/usr/bin/env python3
"""GDS layers above the top routing layer"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_map(tech_file):
    """Name to (layer, datatype) pairs, from the LEF/DEF layer map of a KLayout technology file."""
    text = ElementTree.parse(tech_file).getroot().findtext("reader-options/lefdef/layer-map") or ""
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)}


def above(name, top):
    """Whether a metal (Mn) or via (Vn) layer name lies above metal number top."""
    match = re.fullmatch(r"([MV])(\d+)(\..*)?", name)
    if not match:
        return False
    kind, number = match.group(1), int(match.group(2))
    return number > top if kind == "M" else number >= top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--top-layer", default="M7")
    args = parser.parse_args()

    top = int(args.top_layer.lstrip("M"))
    forbidden = {pair: name for name, pair in layer_map(args.tech).items() if above(name, top)}
    if not forbidden:
        sys.exit(f"check_gds_layers: the layer map of {args.tech} names no layer above {args.top_layer}")
    print(f"check_gds_layers: {args.gds}, layers above {args.top_layer}: "
          + " ".join(f"{name} {pair[0]}/{pair[1]}" for pair, name in sorted(forbidden.items())))

    layout = db.Layout()
    layout.read(args.gds)
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pair = (info.layer, info.datatype)
        if pair not in forbidden:
            continue
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if shapes:
            print(f"check_gds_layers: FAIL {shapes} shapes on {forbidden[pair]} ({pair[0]}/{pair[1]})")
            found += shapes
    if found:
        return 1
    print(f"check_gds_layers: PASS no shape above {args.top_layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
