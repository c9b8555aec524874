#!/usr/bin/env python3
"""Hand-off abstract check"""

import argparse
import re
import sys


def parse_lef(path):
    """Size, pins ({name: {use, layers: {layer: [rects]}}}) and blockages ({layer: [rects]}) of the one macro."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"check_abstract: FAIL no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": shapes(body)}
    blockage = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    return (float(size.group(1)), float(size.group(2))), pins, shapes(blockage.group(1)) if blockage else {}


def shapes(body):
    layers = {}
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[:1] == ["RECT"] and layer:
            layers[layer].append(tuple(float(word) for word in words[1:5]))
    return layers


def ports(netlist, module):
    """Bit names of the module's ports, from its input and output declarations."""
    text = open(netlist).read()
    start = text.find(f"module {module} ")
    if start < 0:
        sys.exit(f"check_abstract: FAIL no module {module} in {netlist}")
    header = text[start:text.find(";\n\n", text.find(");", start)) + 1]
    names = set()
    for width, declared in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):0\]\s+)?([^;]+);", header, re.M):
        for name in declared.split(","):
            name = name.strip()
            names.update([f"{name}[{bit}]" for bit in range(int(width) + 1)] if width else [name])
    return names


def overlaps(a, b):
    """Whether two rectangles share area, to the nanometre."""
    a, b = [round(value * 1000) for value in a], [round(value * 1000) for value in b]
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--netlist", required=True, help="the hand-off netlist, for the port list")
    parser.add_argument("--module", required=True)
    parser.add_argument("--supply-layer", default="M7")
    parser.add_argument("--pitch", type=float, default=20.0, help="pitch of each supply's straps, um")
    parser.add_argument("--offset", type=float, default=10.0, help="distance from a VDD strap to the next VSS, um")
    parser.add_argument("--spacing", type=float, default=0.072, help="least room between a strap and the blockage, um")
    parser.add_argument("--blocked", nargs="+", default=["M1", "M2", "M3", "M4", "M5", "M6"])
    args = parser.parse_args()

    (width, height), pins, blockages = parse_lef(args.lef)
    faults = []

    # every port has a pin, on M4 at the west or east edge or on M5 at the south or north edge
    expected = ports(args.netlist, args.module)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(expected - set(signals)):
        faults.append(f"port {name} has no pin")
    for name in sorted(set(signals) - expected):
        faults.append(f"pin {name} is no port of the netlist")
    for name, pin in sorted(signals.items()):
        edge_pins = 0
        for layer, rects in pin["layers"].items():
            for x1, y1, x2, y2 in rects:
                if layer == "M4" and (x1 == 0 or x2 == width):
                    edge_pins += 1
                elif layer == "M5" and (y1 == 0 or y2 == height):
                    edge_pins += 1
                else:
                    faults.append(f"pin {name} has a shape on {layer} off its edge layer")
        if not edge_pins:
            faults.append(f"pin {name} has no shape on the die edge")
    print(f"check_abstract: {len(signals)} signal pins against {len(expected)} netlist ports")

    # supply straps on the top layer, on the feed grid
    straps = {}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if not pin or pin["use"] != use:
            faults.append(f"no {use.lower()} pin {name}")
            continue
        for layer in pin["layers"]:
            if layer != args.supply_layer:
                faults.append(f"{name} has a shape on {layer}")
        rects = sorted(pin["layers"].get(args.supply_layer, []))
        straps[name] = rects
        centers = [(x1 + x2) / 2 for x1, y1, x2, y2 in rects]
        steps = {round(b - a, 3) for a, b in zip(centers, centers[1:])}
        if not centers or steps - {args.pitch}:
            faults.append(f"{name} straps are not on a {args.pitch} um pitch: steps {sorted(steps)}")
        print(f"check_abstract: {name} {len(rects)} straps on {args.supply_layer}, first at x = {centers[0] if centers else '-'}")
    if straps.get("VDD") and straps.get("VSS"):
        first_vdd = (straps["VDD"][0][0] + straps["VDD"][0][2]) / 2
        first_vss = (straps["VSS"][0][0] + straps["VSS"][0][2]) / 2
        if round(first_vss - first_vdd, 3) != args.offset:
            faults.append(f"VSS straps start {first_vss - first_vdd:.3f} um from VDD, not {args.offset}")

    # lower layers blocked over the die, the top layer everywhere but a channel over each strap
    die = (0.0, 0.0, width, height)
    for layer in args.blocked:
        if die not in blockages.get(layer, []):
            faults.append(f"{layer} is not blocked over the die")
    channels = [(x1 - args.spacing, y1, x2 + args.spacing, y2)
                for rects in straps.values() for x1, y1, x2, y2 in rects]
    top = blockages.get(args.supply_layer, [])
    for rect in top:
        for channel in channels:
            if overlaps(rect, (channel[0], 0.0, channel[2], height)):
                faults.append(f"{args.supply_layer} blockage {rect} lies within {args.spacing} um of a strap")
    open_area = width * height - sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in top) \
        - sum((x2 - x1) * height for x1, y1, x2, y2 in channels)
    if not top or abs(open_area) > 1e-3 * width * height:
        faults.append(f"{args.supply_layer} blockage leaves {open_area:.1f} um2 open outside the channels")
    print(f"check_abstract: {args.supply_layer} blocked in {len(top)} pieces around {len(channels)} channels")

    for fault in faults[:40]:
        print(f"check_abstract: FAIL {fault}")
    if faults:
        print(f"check_abstract: FAIL {len(faults)} faults in {args.lef}")
        return 1
    print(f"check_abstract: PASS {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
