#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_LAYER = "M7"
# outline frozen at RTL freeze, in um
FROZEN_DIE = (237.222, 148.500)
FROZEN_CORE = (232.902, 144.180)
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def statements(path, section):
    """Yield the statements ('- ...' up to ';') of one DEF section."""
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if not inside:
                inside = word == section
                continue
            if word == "END" and line.split()[1:2] == [section]:
                return
            text.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(text)
                text = []


def def_header(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                return units, numbers
    sys.exit(f"check_floorplan: no DIEAREA in {path}")


def components(path):
    found = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for statement in statements(path, "COMPONENTS"):
        match = pattern.search(statement)
        if match:
            name, master, status, x, y, orient = match.groups()
            found[name] = (master, status, int(x), int(y), orient)
        else:
            name, master = statement.split()[1:3]
            found[name] = (master, "UNPLACED", 0, 0, "N")
    return found


def pins(path):
    found = {}
    for statement in statements(path, "PINS"):
        name = statement.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        found[name] = {"net": net.group(1) if net else None, "layers": [entry[0] for entry in layers],
                       "at": (int(place.group(1)), int(place.group(2))) if place else None}
    return found


def nets(path):
    connections = {}
    for statement in statements(path, "NETS"):
        name = statement.split()[1]
        # the pins come before the first option, such as the wires of a routed net
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        connections[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return connections


def special_layers(path):
    layers = set()
    for statement in statements(path, "SPECIALNETS"):
        layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    return layers


def rows_box(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                boxes.append((x, y, x + count * step, y))
    return boxes


def lef_macros(paths):
    sizes, directions = {}, {}
    for path in paths:
        master, pin = None, None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes, directions


def settings(folder):
    values = {}
    for path in sorted(Path(folder).glob("*.tcl")):
        for line in path.read_text().splitlines():
            match = re.match(r"\s*set\s+([A-Z][A-Z0-9_]*)\s+(\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", default="build/flow")
    parser.add_argument("--settings", action="append",
                        help="settings folder, repeated for a grade's own folder read after it (default: flow/settings)")
    parser.add_argument("--limits", default="signoff/patch_evaluator.limits.toml")
    parser.add_argument("--placed", help="placed or routed DEF to check (default: the build's scan_stitch.def)")
    parser.add_argument("--outline", nargs=4, type=float, metavar=("DIE_W", "DIE_H", "CORE_W", "CORE_H"),
                        help="expected die and core in um (default: the outline frozen at RTL freeze)")
    parser.add_argument("--min-utilization", type=float,
                        help="least starting utilization in percent that the outline must give")
    args = parser.parse_args()
    frozen_die = tuple(args.outline[:2]) if args.outline else FROZEN_DIE
    frozen_core = tuple(args.outline[2:]) if args.outline else FROZEN_CORE
    build = Path(args.build)
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    faults = []
    config = {}
    for folder in args.settings or ["flow/settings"]:
        config.update(settings(folder))

    def need(condition, text):
        print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {text}")
        if not condition:
            faults.append(text)

    # flow settings
    need((float(config["DIE_WIDTH"]), float(config["DIE_HEIGHT"])) == frozen_die,
         f"die set to {config['DIE_WIDTH']} x {config['DIE_HEIGHT']} um")
    routing = settings(build / "tech")
    top = routing.get("MAX_ROUTING_LAYER", "?")
    need(top in LAYER_ORDER and LAYER_ORDER.index(top) <= LAYER_ORDER.index(TOP_LAYER), f"top routing layer {top}")
    tech_layers = re.findall(r"^LAYER\s+(\S+)", (build / "tech" / "tech7.lef").read_text(), re.M)
    above = [layer for layer in tech_layers if layer in LAYER_ORDER[LAYER_ORDER.index(TOP_LAYER) + 1:]]
    need(not above, f"technology LEF layers above {TOP_LAYER}: {' '.join(above) or 'none'}")

    lefs = [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [platform / "lef" / f"{name}.lef" for name in ("fakeram_256x64", "fakeram7_64x21", "fakeregfile_128x64")]
    sizes, directions = lef_macros(lefs)
    macro_masters = {"fakeram_256x64", "fakeram7_64x21", "fakeregfile_128x64"}

    # frozen outline, and the starting utilization that the netlist reaches on it
    floorplan = build / "floorplan.def"
    units, die = def_header(floorplan)
    rows = rows_box(floorplan)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    width, height = round((die[2] - die[0]) / units, 3), round((die[3] - die[1]) / units, 3)
    need(die[:2] == [0, 0] and (width, height) == frozen_die,
         f"die {width:.3f} x {height:.3f} um, frozen {frozen_die[0]:.3f} x {frozen_die[1]:.3f} um")
    core_size = (round((core[2] - core[0]) / units, 3), round((core[3] - core[1]) / units + 0.27, 3))
    need(core_size == frozen_core, f"core {core_size[0]:.3f} x {core_size[1]:.3f} um, frozen {frozen_core[0]:.3f} x {frozen_core[1]:.3f} um")
    goal = next(entry for entry in tomllib.loads(Path(args.limits).read_text())["goal"] if entry["figure"] == "die_area_um2")
    need(goal.get("min", 0) <= width * height <= goal["max"],
         f"die area {width * height:.1f} um2, goal {goal.get('min', 'none')} to {goal['max']}")
    core_area = core_size[0] * core_size[1]
    start_cells = components(floorplan)
    start_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in start_cells.values())
    start_macros = sum(sizes[master][0] * sizes[master][1] for master, *_ in start_cells.values() if master in macro_masters)
    starting = 100.0 * start_area / core_area
    print(f"check_floorplan: info starting utilization {starting:.2f}% on the {core_size[0]:.3f} x {core_size[1]:.3f} um core"
          f" ({start_area - start_macros:.1f} um2 of cells, {start_macros:.1f} um2 of macros)")
    if args.min_utilization is not None:
        need(starting >= args.min_utilization, f"starting utilization {starting:.2f}%, least {args.min_utilization:.2f}%")

    # macros of the placed design
    placed = Path(args.placed) if args.placed else build / "scan_stitch.def"
    print(f"check_floorplan: reading {placed}")
    cells = components(placed)
    macros = {name: entry for name, entry in cells.items() if entry[0] in macro_masters}
    need(len(macros) == 14, f"{len(macros)} macros")
    grid_x = round(float(config["MACRO_GRID_X"]) * units)
    grid_y = round(float(config["MACRO_GRID_Y"]) * units)
    wanted = {"fakeram_256x64": "MY", "fakeram7_64x21": "MY", "fakeregfile_128x64": "R0"}
    boxes = {}
    for name, (master, status, x, y, orient) in sorted(macros.items()):
        w, h = (round(v * units) for v in sizes[master])
        boxes[name] = (x, y, x + w, y + h)
        orientation = DEF_ORIENT.get(orient, orient)
        need(orientation == wanted[master], f"{name} faces {orientation}, pins {'east' if orientation == 'MY' else 'west'}")
        need(status in ("FIXED", "FIRM"), f"{name} fixed")
        need(x % grid_x == 0 and y % grid_y == 0, f"{name} on the macro grid at ({x / units}, {y / units})")
        need(core[0] <= x and x + w <= core[2] and core[1] <= y and y + h <= core[3] + 270, f"{name} inside the core")
        if master == "fakeram_256x64" and config.get("STORE_ARRANGEMENT", "two_rows") == "north_row":
            need(abs((y + h) - (core[3] + 270)) <= grid_y, f"{name} in the store row on the north edge")
        elif master == "fakeram_256x64":
            at_edge = y == core[1] or abs((y + h) - (core[3] + 270)) <= grid_y
            need(at_edge and x + w <= width * units / 2, f"{name} on the north or south edge, west half")
        if master == "fakeregfile_128x64":
            need(x >= width * units / 2, f"{name} in the east half")

    # keep-outs: no cell centre within the halo of a macro
    halo_x = round(float(config["MACRO_ROWS_HALO_X"]) * units)
    halo_y = round(float(config["MACRO_ROWS_HALO_Y"]) * units)
    intruders = []
    for name, (master, status, x, y, orient) in cells.items():
        if master in macro_masters or status == "UNPLACED":
            continue
        w, h = sizes[master]
        cx, cy = x + w * units / 2, y + h * units / 2
        for box in boxes.values():
            if box[0] - halo_x < cx < box[2] + halo_x and box[1] - halo_y < cy < box[3] + halo_y:
                intruders.append(name)
                break
    need(not intruders, f"cells inside macro keep-outs: {len(intruders)} {' '.join(intruders[:5])}")
    unplaced = [name for name, entry in cells.items() if entry[1] == "UNPLACED"]
    need(not unplaced, f"unplaced cells: {len(unplaced)}")
    # the utilization of the checked DEF: every cell but fillers and decoupling capacitors, with the macros
    used = sum(sizes[master][0] * sizes[master][1] for master, *_ in cells.values()
               if not re.match(r"(FILLER|DECAP)", master))
    print(f"check_floorplan: info utilization of {placed.name} {100.0 * used / core_area:.2f}%"
          f" ({used:.1f} um2 of cells and macros in {core_area:.1f} um2)")

    # pin sides
    ports = pins(placed)
    def side(name):
        x, y = ports[name]["at"]
        if x <= 100:
            return "west"
        if x >= die[2] - 100:
            return "east"
        if y <= 100:
            return "south"
        if y >= die[3] - 100:
            return "north"
        return "inside"
    groups = [("patch_in_", "west"), ("vtx_out_", "east"), ("tri_out_", "east"), ("ring_", "north"),
              ("scan_", "south"), ("core_clk", "south"), ("core_rst_n", "south")]
    for prefix, edge in groups:
        names = [name for name in ports if name.startswith(prefix)]
        wrong = [name for name in names if side(name) != edge]
        need(names and not wrong, f"{len(names)} {prefix}* pins on the {edge} edge{': ' + ' '.join(wrong[:5]) if wrong else ''}")
    clock_x = ports["core_clk"]["at"][0] / units
    need(abs(clock_x - width / 2) <= 0.05 * width, f"core_clk at x {clock_x:.1f} um, die middle {width / 2:.1f} um")
    high = [name for name, port in ports.items() if any(layer not in LAYER_ORDER[:LAYER_ORDER.index(TOP_LAYER) + 1] for layer in port["layers"])]
    need(not high, f"pins above {TOP_LAYER}: {len(high)}")
    supply = special_layers(placed)
    need(all(layer in LAYER_ORDER[:LAYER_ORDER.index(TOP_LAYER) + 1] for layer in supply), f"supply wires on {' '.join(sorted(supply))}")

    # scan chains, traced through the nets from each scan_in to its scan_out
    connections = nets(placed)
    net_of = {}
    for net, terminals in connections.items():
        for terminal in terminals:
            net_of[terminal] = net
    clock_ports = {"core_clk", "ring_clk"}

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            terminals = connections[net]
            for owner, pin in terminals:
                if owner == "PIN" and pin in clock_ports:
                    return pin
            drivers = [(owner, pin) for owner, pin in terminals
                       if owner != "PIN" and directions.get(cells[owner][0], {}).get(pin) == "OUTPUT"]
            if not drivers:
                return None
            owner = drivers[0][0]
            master = cells[owner][0]
            inputs = ["CLK"] if master.startswith("ICG") else [p for p, d in directions[master].items() if d == "INPUT"]
            net = net_of.get((owner, inputs[0]))
        return None

    # A routed layout has port buffers, hold buffers and the inverter pairs of repair between
    # the flops of a chain, which the trace passes through.
    def chain_next(net, scan_out):
        queue, seen_nets = [net], set()
        while queue:
            current = queue.pop(0)
            if current is None or current in seen_nets:
                continue
            seen_nets.add(current)
            terminals = connections.get(current, [])
            if ("PIN", scan_out) in terminals:
                return "PIN"
            following = [owner for owner, pin in terminals if pin == "SI"]
            if following:
                return following[0] if len(following) == 1 else None
            for owner, pin in terminals:
                master = cells.get(owner, ("",))[0]
                if owner != "PIN" and re.match(r"(BUF|HB|INV)", master) and directions[master].get(pin) == "INPUT":
                    queue.append(net_of.get((owner, "Y")))
        return None

    scan_flops = {name for name, entry in cells.items() if entry[0].startswith("SDFH")}
    seen = set()
    chains = sorted(int(m.group(1)) for m in (re.match(r"scan_in\[(\d+)\]", name) for name in ports) if m)
    need(len(chains) == 17, f"{len(chains)} scan inputs")
    for chain in chains:
        net = ports[f"scan_in[{chain}]"]["net"]
        flops = []
        ended = False
        while net is not None and len(flops) <= len(scan_flops):
            following = chain_next(net, f"scan_out[{chain}]")
            if following == "PIN":
                ended = True
                break
            if following is None:
                break
            flops.append(following)
            net = net_of.get((following, "QN"))
        clocks = {clock_of(flop) for flop in flops}
        expected = "ring_clk" if chain == 16 else "core_clk"
        need(ended and flops, f"chain {chain}: {len(flops)} flops from scan_in[{chain}] to scan_out[{chain}]")
        need(clocks == {expected}, f"chain {chain} clocked by {' '.join(sorted(str(c) for c in clocks))}")
        need(bool(flops) and "stage1" not in flops[-1], f"chain {chain} ends on {flops[-1] if flops else 'nothing'}")
        seen.update(flops)
    need(seen == scan_flops, f"{len(seen)} of {len(scan_flops)} scan flops on chains")
    plain = [name for name, entry in cells.items() if entry[0].startswith("DFF")]
    need(not plain, f"flops without scan: {len(plain)}")

    if faults:
        print(f"check_floorplan: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
