#!/usr/bin/env python3
"""Abstract comparison of two releases"""

import argparse
import fnmatch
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


def pin_edge(pin, width, height):
    """Die edges that a pin's shapes touch, and its place along them in nanometres."""
    edges = set()
    along = []
    for rects in pin["shapes"].values():
        for x1, y1, x2, y2 in rects:
            touched = [edge for edge, touches in (("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0),
                                                  ("north", y2 == height)) if touches]
            edges.update(touched)
            if touched:
                along.append((y1 + y2) // 2 if touched[0] in ("west", "east") else (x1 + x2) // 2)
    return "+".join(sorted(edges)) or None, min(along) if along else None


def compare_new_outline(args, outline_before, pins_before, blockages_before, outline_after, pins_after,
                        blockages_after):
    """Compare the abstracts of one block on two outlines. Outline, pin and strap positions, obstructions and
    feed points are listed; port names, directions, uses, layers, edges and the order along each edge must
    be equal."""
    faults = []
    listed = []

    # outline: only the size may change, and not even that with --same-outline
    for key in ("MACRO",) + OUTLINE_KEYS:
        if outline_before[key] == outline_after[key]:
            continue
        text = f"{key} {outline_before[key]} before, {outline_after[key]} after"
        (listed if key == "SIZE" and not args.same_outline else faults).append(("outline", text))

    # port names, directions and uses
    for name in sorted(set(pins_before) - set(pins_after)):
        faults.append(("ports", f"pin {name} only before"))
    for name in sorted(set(pins_after) - set(pins_before)):
        faults.append(("ports", f"pin {name} only after"))
    common = sorted(set(pins_before) & set(pins_after))
    for name in common:
        for key in ("direction", "use"):
            if pins_before[name][key] != pins_after[name][key]:
                faults.append(("ports", f"pin {name} {key} {pins_before[name][key]} before, "
                                        f"{pins_after[name][key]} after"))
    print(f"compare_abstract: {len(common)} pins in both, {len(pins_before)} before and {len(pins_after)} after")

    # layers of every pin, and its shapes only listed
    moved = 0
    for name in common:
        old, new = pins_before[name]["shapes"], pins_after[name]["shapes"]
        if sorted(old) != sorted(new):
            faults.append(("layers", f"pin {name} on {', '.join(sorted(old))} before, {', '.join(sorted(new))} after"))
        elif old != new:
            moved += 1
    if moved:
        listed.append(("pin positions", f"{moved} of {len(common)} pins have other shapes"))

    # edge of each signal pin, and the order of the pins along each edge
    sizes = []
    for outline in (outline_before, outline_after):
        width, height = (float(word) for word in outline["SIZE"].split(" BY "))
        sizes.append((round(width * 1000), round(height * 1000)))
    orders = ({}, {})
    for name in common:
        if pins_before[name]["use"] in ("POWER", "GROUND"):
            continue
        places = [pin_edge(pins[name], *size) for pins, size in zip((pins_before, pins_after), sizes)]
        if places[0][0] != places[1][0]:
            faults.append(("edges", f"pin {name} on the {places[0][0]} edge before, the {places[1][0]} edge after"))
            continue
        for order, (edge, along) in zip(orders, places):
            order.setdefault(edge, []).append((along, name))
    for edge in sorted(orders[0], key=str):
        names = [[name for _, name in sorted(order[edge])] for order in orders]
        free = [[name for name in sequence if any(fnmatch.fnmatchcase(name, glob) for glob in args.free_pins)]
                for sequence in names]
        kept = [[name for name in sequence if name not in free[0]] for sequence in names]
        if kept[0] != kept[1]:
            buses = {}
            for index, sequence in enumerate(kept):
                for name in sequence:
                    bus = re.match(r"(.*)\[(\d+)\]$", name)
                    if bus:
                        buses.setdefault(bus.group(1), ([], []))[index].append(bus.group(2))
            wrong = [bus for bus, (old, new) in sorted(buses.items()) if old != new]
            for bus in wrong:
                first = next(index for index, (old, new) in enumerate(zip(*buses[bus])) if old != new)
                start = max(0, min(first - 1, len(buses[bus][0]) - 6))
                old, new = (" ".join(f"[{bit}]" for bit in bits[start:start + 6]) for bits in buses[bus])
                faults.append(("order", f"{edge} edge: bits of {bus} from place {start + 1} of {len(buses[bus][0])} "
                                        f"from the corner: {old} before, {new} after"))
            if not wrong:
                first = next(index for index, (old, new) in enumerate(zip(*kept)) if old != new)
                faults.append(("order", f"{edge} edge: pin {first + 1} from the corner is {kept[0][first]} before, "
                                        f"{kept[1][first]} after"))
        if free[0] != free[1]:
            listed.append(("pin positions", f"{edge} edge: the {len(free[1])} pins of {' '.join(args.free_pins)} "
                                            f"stand in another order"))
        print(f"compare_abstract: {edge} edge {len(names[1])} pins, from {names[1][0]} to {names[1][-1]}, "
              f"order {'the same' if kept[0] == kept[1] else 'changed'}"
              + (f" apart from {len(free[1])} free pins" if free[1] else ""))

    # obstructions: the same layers, shapes listed
    if sorted(blockages_before) != sorted(blockages_after):
        faults.append(("obstructions", f"on {', '.join(sorted(blockages_before))} before, "
                                       f"{', '.join(sorted(blockages_after))} after"))
    listed += [("obstructions", text) for text in compare_shapes("obstruction", blockages_before, blockages_after)]

    # feed points: the same rails and layers, points listed
    feeds_before, feeds_after = (read_feed_points(path) for path in args.feed_points)
    for net in sorted(set(feeds_before) | set(feeds_after)):
        old, new = feeds_before.get(net, []), feeds_after.get(net, [])
        layers = [sorted({point[0] for point in points}) for points in (old, new)]
        if not old or not new or layers[0] != layers[1]:
            faults.append(("feed points", f"{net} on {layers[0]} before, {layers[1]} after"))
        elif old != new:
            listed.append(("feed points", f"{net}: {len(old)} points before, {len(new)} after on {', '.join(layers[1])}"))

    for kind, text in listed:
        print(f"compare_abstract: LISTED {kind}: {text}")
    for kind, text in faults[:40]:
        print(f"compare_abstract: FAIL {kind}: {text}")
    if faults:
        print(f"compare_abstract: FAIL {len(faults)} differences of ports, layers, edges or order")
        return 1
    print(f"compare_abstract: PASS port names, directions, uses, layers, edges and order along each edge are the "
          f"same for {len(common)} pins, with {len(listed)} differences of outline, positions, obstructions and "
          f"feed points listed above")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="abstract of the earlier release")
    parser.add_argument("after", help="abstract of the new release")
    parser.add_argument("--feed-points", nargs=2, metavar=("BEFORE", "AFTER"), required=True,
                        help="feed point files of the two releases, as scripts/feed_points.py writes them")
    parser.add_argument("--listed", nargs="*", default=[], choices=("obstructions",),
                        help="kinds of difference that are listed but do not fail")
    parser.add_argument("--new-outline", action="store_true",
                        help="the block on another outline: list the outline, positions, obstructions and feed "
                             "points, and fail on a difference of port names, directions, layers, edges or order")
    parser.add_argument("--same-outline", action="store_true",
                        help="with --new-outline, fail on another size too: the same outline with pins and straps moved")
    parser.add_argument("--free-pins", nargs="*", default=[], metavar="GLOB",
                        help="with --new-outline, pins whose order along their edge follows the layout and is only listed")
    args = parser.parse_args()

    print(f"compare_abstract: {args.before} against {args.after}")
    outline_before, pins_before, blockages_before = read_abstract(args.before)
    outline_after, pins_after, blockages_after = read_abstract(args.after)
    if args.new_outline:
        return compare_new_outline(args, outline_before, pins_before, blockages_before, outline_after, pins_after,
                                   blockages_after)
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
