#!/usr/bin/env python3
"""Mask comparison of two layouts"""

import argparse
import multiprocessing
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

# the two layouts and their top cells, shared with the forked workers
LAYOUTS = None


def layer_map(tech_file):
    """Name to (layer, datatype) pairs, from the LEF/DEF layer map of a KLayout technology file."""
    text = ElementTree.parse(tech_file).getroot().findtext("reader-options/lefdef/layer-map") or ""
    pairs = {name: (int(layer), int(datatype))
             for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)}
    if not pairs:
        sys.exit(f"mask_report: no LEF/DEF layer map in {tech_file}")
    return pairs


def property_names(lyp_file):
    """(layer, datatype) to name, from the layer properties file, such as 'Active' for 11/0."""
    names = {}
    for entry in ElementTree.parse(lyp_file).getroot().iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", entry.findtext("source") or "")
        match = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*", entry.findtext("name") or "")
        if source and match:
            words = match.group(1).split()
            kind = words[-1].lower()
            label = words[0] if kind == "drawing" else f"{words[0]}.{kind}"
            names[(int(source.group(1)), int(source.group(2)))] = label
    return names


def read_layout(path):
    if not Path(path).is_file():
        sys.exit(f"mask_report: no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"mask_report: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_report: {path} has {len(tops)} top cells, expected one")
    print(f"mask_report: read {path}, top cell {tops[0].name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers")
    return layout, tops[0]


def flat_texts(top, index):
    """The labels of one layer with their places, which a region leaves out."""
    texts = Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    for text in db.Texts(shapes).each():
        texts[(text.string, text.x, text.y)] += 1
    return texts


def holds_shapes(layout, index):
    return any(not cell.shapes(index).is_empty() for cell in layout.each_cell())


def compare_layer(job):
    pair, name = job
    base, base_top, eco, eco_top = LAYOUTS
    start = time.time()
    row = {"name": name, "pair": f"{pair[0]}/{pair[1]}", "base": 0, "eco": 0, "area": 0.0, "labels": 0,
           "differs": False, "seconds": None}

    # a layer missing from one file is made there empty, so that both regions stay deep
    base_index = base.layer(*pair)
    eco_index = eco.layer(*pair)
    if not holds_shapes(base, base_index) and not holds_shapes(eco, eco_index):
        return row
    store = db.DeepShapeStore()
    base_region = db.Region(base_top.begin_shapes_rec(base_index), store)
    eco_region = db.Region(eco_top.begin_shapes_rec(eco_index), store)
    difference = base_region ^ eco_region
    base_texts = flat_texts(base_top, base_index)
    eco_texts = flat_texts(eco_top, eco_index)
    row["labels"] = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
    row["base"] = base_region.count() + sum(base_texts.values())
    row["eco"] = eco_region.count() + sum(eco_texts.values())
    row["area"] = difference.area() * base.dbu * base.dbu
    row["differs"] = not difference.is_empty() or row["labels"] > 0
    row["seconds"] = time.time() - start
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("eco", help="GDS of the changed layout")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--properties", help="KLayout layer properties, for names of layers that the map lacks")
    parser.add_argument("--allow", nargs="*", default=[], help="layer names that may differ, such as M1 V1")
    parser.add_argument("--report", help="text file for the table")
    parser.add_argument("--threads", type=int, default=4, help="layers compared at once")
    args = parser.parse_args()
    start = time.time()

    # layer names
    for path in [args.tech] + ([args.properties] if args.properties else []):
        if not Path(path).is_file():
            sys.exit(f"mask_report: no file {path}")
    mapped = layer_map(args.tech)
    names = {pair: name for name, pair in mapped.items()}
    others = property_names(args.properties) if args.properties else {}
    unknown = [name for name in args.allow if name not in mapped and name not in others.values()]
    if unknown:
        sys.exit(f"mask_report: --allow names unknown layers: {' '.join(unknown)}")

    # both layouts and their outlines
    base, base_top = read_layout(args.base)
    eco, eco_top = read_layout(args.eco)
    faults = []
    if base.dbu != eco.dbu:
        sys.exit(f"mask_report: database units differ, {base.dbu} um in the base and {eco.dbu} um in the ECO")
    if base_top.name != eco_top.name:
        faults.append(f"top cells differ: {base_top.name} in the base, {eco_top.name} in the ECO")
    base_box, eco_box = base_top.dbbox(), eco_top.dbbox()
    print(f"mask_report: bounding box {base_box} in the base, {eco_box} in the ECO")
    if base_box != eco_box:
        faults.append(f"bounding boxes differ: {base_box} in the base, {eco_box} in the ECO")

    # every mapped layer, then the others found in either file by number
    pairs = set(mapped.values())
    for layout in (base, eco):
        pairs.update((info.layer, info.datatype) for info in (layout.get_info(i) for i in layout.layer_indexes()))

    # Compare hierarchically, a few layers at a time in forked workers that share both layouts.
    # Each worker puts the two trees into one deep shape store, so that a region holds each cell's
    # shapes once and the flat layout of 50,000 cells is never built.
    global LAYOUTS
    LAYOUTS = (base, base_top, eco, eco_top)
    jobs = [(pair, names.get(pair) or others.get(pair) or f"{pair[0]}/{pair[1]}") for pair in sorted(pairs)]
    rows = []
    with multiprocessing.get_context("fork").Pool(max(1, args.threads)) as pool:
        for row in pool.imap(compare_layer, jobs):
            rows.append(row)
            if row["seconds"] is None:
                print(f"mask_report: {row['name']} {row['pair']}: empty in both")
                continue
            print(f"mask_report: {row['name']} {row['pair']}: {row['base']} and {row['eco']} shapes, "
                  f"XOR {row['area']:.4f} um2" + (f", {row['labels']} labels differ" if row["labels"] else "")
                  + f" ({row['seconds']:.1f} s)")

    # table
    lines = [f"Mask comparison of {args.eco} against {args.base}", ""]
    header = f"{'layer':<14} {'GDS':>8} {'base shapes':>12} {'ECO shapes':>12} {'XOR um2':>12} {'differs':>8}"
    lines += [header, "-" * len(header)]
    for row in rows:
        note = f"  ({row['labels']} labels)" if row["labels"] else ""
        lines.append(f"{row['name']:<14} {row['pair']:>8} {row['base']:>12} {row['eco']:>12} {row['area']:>12.4f} "
                     f"{'yes' if row['differs'] else 'no':>8}{note}")
    differing = [row["name"] for row in rows if row["differs"]]
    lines += ["", f"masks that differ: {' '.join(differing) or 'none'}"]
    lines.append(f"masks allowed to differ: {' '.join(args.allow) or 'none'}")
    outside = [name for name in differing if name not in args.allow]
    if outside:
        faults.append(f"masks outside the allowed list differ: {' '.join(outside)}")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append("mask_report: " + (f"FAIL, {len(faults)} faults" if faults else "PASS"))
    lines.append(f"compared {len(rows)} layers in {time.time() - start:.0f} s")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
        print(f"mask_report: wrote {args.report}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
