#!/usr/bin/env python3
"""Abstract comparison of two releases"""

import argparse
import re
import sys
import tomllib

OUTLINE_KEYS = ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY")


def shapes(body):
    """Rectangles by layer, each layer's sorted, in nanometres."""
    layers = {}
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[:1] == ["RECT"] and layer:
            layers[layer].append(tuple(round(float(word) * 1000) for word in words[1:5]))
    return {layer: sorted(rects) for layer, rects in layers.items()}


def read_abstract(path):
    """Outline statements, pins and obstructions of the one macro of a LEF file."""
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"compare_abstract: FAIL no macro in {path}")
    name, body = macro.groups()
    outline = {"MACRO": name}
    for key in OUTLINE_KEYS:
        found = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        outline[key] = " ".join(found.group(1).split()) if found else None
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pin_name, pin_body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pins[pin_name] = {"direction": direction.group(1) if direction else None,
                          "use": use.group(1) if use else "SIGNAL", "shapes": shapes(pin_body)}
    blockage = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    return outline, pins, shapes(blockage.group(1)) if blockage else {}


def read_feed_points(path):
    sources = tomllib.loads(open(path).read())["power"]["sources"]
    return {net: sorted((layer, round(x * 1000), round(y * 1000)) for layer, x, y in points)
            for net, points in sources.items()}


def describe(rects):
    return ", ".join(f"({x1 / 1000:g} {y1 / 1000:g} {x2 / 1000:g} {y2 / 1000:g})" for x1, y1, x2, y2 in rects[:4]) \
        + (f" and {len(rects) - 4} more" if len(rects) > 4 else "")


def compare_shapes(what, before, after):
    differences = []
    for layer in sorted(set(before) | set(after)):
        old, new = before.get(layer, []), after.get(layer, [])
        if old == new:
            continue
        gone = sorted(set(old) - set(new))
        added = sorted(set(new) - set(old))
        text = f"{what} on {layer}: {len(old)} shapes before, {len(new)} after"
        if gone:
            text += f"; only before: {describe(gone)}"
        if added:
            text += f"; only after: {describe(added)}"
        differences.append(text)
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="abstract of the earlier release")
    parser.add_argument("after", help="abstract of the new release")
    parser.add_argument("--feed-points", nargs=2, metavar=("BEFORE", "AFTER"), required=True,
                        help="feed point files of the two releases, as scripts/feed_points.py writes them")
    parser.add_argument("--listed", nargs="*", default=[], choices=("obstructions",),
                        help="kinds of difference that are listed but do not fail")
    args = parser.parse_args()

    print(f"compare_abstract: {args.before} against {args.after}")
    outline_before, pins_before, blockages_before = read_abstract(args.before)
    outline_after, pins_after, blockages_after = read_abstract(args.after)
    faults = {"outline": [], "pins": [], "obstructions": [], "feed points": []}

    # outline
    for key in ("MACRO",) + OUTLINE_KEYS:
        if outline_before[key] != outline_after[key]:
            faults["outline"].append(f"{key} {outline_before[key]} before, {outline_after[key]} after")
    print(f"compare_abstract: outline {outline_after['SIZE']}, class {outline_after['CLASS']}")

    # pins by name, direction, use, layer and shape
    for name in sorted(set(pins_before) - set(pins_after)):
        faults["pins"].append(f"pin {name} only before")
    for name in sorted(set(pins_after) - set(pins_before)):
        faults["pins"].append(f"pin {name} only after")
    common = sorted(set(pins_before) & set(pins_after))
    for name in common:
        old, new = pins_before[name], pins_after[name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                faults["pins"].append(f"pin {name} {key} {old[key]} before, {new[key]} after")
        faults["pins"] += compare_shapes(f"pin {name}", old["shapes"], new["shapes"])
    shape_count = sum(len(rects) for name in common for rects in pins_after[name]["shapes"].values())
    print(f"compare_abstract: {len(common)} pins in both, {shape_count} pin shapes compared")

    # obstructions by layer
    faults["obstructions"] = compare_shapes("obstruction", blockages_before, blockages_after)
    print("compare_abstract: obstructions on " + ", ".join(
        f"{layer} ({len(rects)})" for layer, rects in sorted(blockages_after.items())))

    # feed points of each rail
    feeds_before, feeds_after = (read_feed_points(path) for path in args.feed_points)
    for net in sorted(set(feeds_before) | set(feeds_after)):
        old, new = feeds_before.get(net, []), feeds_after.get(net, [])
        if old != new:
            gone = sorted(set(old) - set(new))
            added = sorted(set(new) - set(old))
            faults["feed points"].append(f"{net}: {len(old)} points before, {len(new)} after, "
                                         f"{len(gone)} only before, {len(added)} only after")
        print(f"compare_abstract: {net} {len(new)} feed points")

    failed = 0
    listed = 0
    for kind, found in faults.items():
        verdict = "LISTED" if kind in args.listed else "FAIL"
        for text in found[:20]:
            print(f"compare_abstract: {verdict} {kind}: {text}")
        if len(found) > 20:
            print(f"compare_abstract: {verdict} {kind}: {len(found) - 20} more differences")
        if kind in args.listed:
            listed += len(found)
        else:
            failed += len(found)
    if failed:
        print(f"compare_abstract: FAIL {failed} differences")
        return 1
    if listed:
        judged = [kind for kind in faults if kind not in args.listed]
        judged = ", ".join(judged[:-1]) + " and " + judged[-1] if len(judged) > 1 else "".join(judged)
        print(f"compare_abstract: PASS {judged} are the same, with {listed} differences of "
              f"{', '.join(args.listed)} listed above")
        return 0
    print("compare_abstract: PASS outline, pins, obstructions and feed points are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
