#!/usr/bin/env python3
# Cells, pins and nets under congested gcell edges

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_units import UNIT_STYLE, load_design, whole_unit  # noqa: E402

parser = argparse.ArgumentParser(description="Measure the cells, pins, straps and nets around the congested gcell edges.")
parser.add_argument("--def", dest="def_path", required=True, help="global-route DEF")
parser.add_argument("--netlist", required=True)
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
parser.add_argument("--report", action="append", required=True, help="congestion report, first the one to judge")
parser.add_argument("--band", nargs=4, type=float, default=(60.0, 45.0, 105.0, 86.0), metavar=("X1", "Y1", "X2", "Y2"),
                    help="box around the congested edges, um")
parser.add_argument("--bin", type=float, default=5.0, help="side of the density bins, um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = []


def say(text=""):
    print(text)
    lines.append(text)


def read_report(path):
    """Return (direction, capacity, usage, overflow, x, y, nets) for each congested gcell edge."""
    entries = []
    direction = capacity = usage = overflow = None
    nets = []
    with open(path) as report:
        for line in report:
            match = re.match(r"violation type: (\w+) congestion", line)
            if match:
                direction = match.group(1)
                continue
            if line.strip().startswith("srcs:"):
                nets = [word[4:] for word in line.split()[1:] if word.startswith("net:")]
                continue
            match = re.search(r"capacity:(\d+) usage:(\d+) (?:congestion|overflow):(\d+)", line)
            if match:
                capacity, usage, overflow = (int(value) for value in match.groups())
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                if direction is None or capacity is None:
                    sys.exit(f"congestion_cause: entry without type or capacity in {path}: {line.strip()}")
                x1, y1, x2, y2 = (float(value) for value in match.groups())
                entries.append((direction, capacity, usage, overflow, (x1 + x2) / 2, (y1 + y2) / 2, nets))
                direction = capacity = usage = overflow = None
                nets = []
    return entries


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


# read the supply straps on M5 from the DEF, which the design reader leaves out
def read_m5_straps(path):
    straps = set()
    in_special = False
    with open(path) as text:
        for line in text:
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.search(r"M5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match and int(match.group(1)) > 0 and match.group(2) == match.group(4):
                straps.add(int(match.group(2)) / 1000.0)
    return sorted(straps)


band = tuple(args.band)
design = load_design(args.def_path, args.netlist, args.platform)
components = design.components
cells = [c for c in components.values() if c.kind in ("cell", "flow")]
say(f"Congestion around {args.def_path}")
say(f"band ({band[0]:.0f}, {band[1]:.0f}) to ({band[2]:.0f}, {band[3]:.0f}) um, bins {args.bin:.0f} um")
say()

# locate the congested edges
reports = [(path, read_report(path)) for path in args.report]
straps = read_m5_straps(args.def_path)
say(f"M5 straps: {len(straps)} lines")
for path, entries in reports:
    in_band = [e for e in entries if inside(band, e[4], e[5])]
    tracks = sum(e[3] for e in entries)
    say(f"{path}: {len(entries)} edges, {tracks} tracks over, {len(in_band)} edges in the band")
    by_direction = Counter(e[0] for e in entries)
    say("  by direction: " + ", ".join(f"{kind.lower()} {count}" for kind, count in sorted(by_direction.items())))
    near = 0
    for entry in entries:
        if straps and min(abs(entry[4] - x) for x in straps) < 0.9:
            near += 1
    say(f"  within 0.9 um of an M5 strap: {near} of {len(entries)}")
    columns = Counter(round(e[4], 1) for e in entries)
    say("  edges by x (um): " + ", ".join(f"{x:.1f} {count}" for x, count in sorted(columns.items())))
    capacities = [e[1] for e in entries]
    if capacities:
        say(f"  capacity of the congested edges: {min(capacities)} to {max(capacities)} tracks, "
            f"mean {sum(capacities) / len(capacities):.1f}")
say()

# units of the nets across the judged report's edges
entries = reports[0][1]
net_units = Counter()
pin_units = Counter()
seen = set()
for entry in entries:
    for net in entry[6]:
        if net in seen:
            continue
        seen.add(net)
        units = Counter()
        for inst, pin in design.nets.get(net, []):
            component = components.get(inst)
            if component is None or component.kind == "macro" and not component.unit:
                units["port" if inst == "PIN" else "other"] += 1
                continue
            unit = "macro " + component.name.split(".")[1] if component.kind == "macro" else whole_unit(component.unit)
            units[unit] += 1
        pin_units.update(units)
        if units:
            net_units[" + ".join(sorted(units))] += 1
say(f"Nets across the congested edges of {reports[0][0]}: {len(seen)}")
for units, count in net_units.most_common(12):
    say(f"  {count:5d}  {units}")
say("  their pins by unit: " + ", ".join(f"{unit} {count}" for unit, count in pin_units.most_common()))
say()

# cell area and pins per bin
pins_of = Counter()
for net, pins in design.nets.items():
    for inst, pin in pins:
        pins_of[inst] += 1
core = (min(c.x for c in cells), min(c.y for c in cells), max(c.x + c.width for c in cells),
        max(c.y + c.height for c in cells))
blocked = [(c.x - 2.0, c.y - 2.0, c.x + c.width + 2.0, c.y + c.height + 2.0)
           for c in components.values() if c.kind == "macro"]
area = defaultdict(float)
pins = Counter()
units_in_bin = defaultdict(Counter)
for c in cells:
    key = (int(c.center[0] // args.bin), int(c.center[1] // args.bin))
    if c.kind == "physical":
        continue
    area[key] += c.area
    pins[key] += pins_of[c.name]
    units_in_bin[key][whole_unit(c.unit) if c.kind == "cell" else "flow"] += c.area


def free_bin(key):
    """True if no macro or its halo reaches into the bin."""
    x1, y1 = key[0] * args.bin, key[1] * args.bin
    x2, y2 = x1 + args.bin, y1 + args.bin
    if x1 < core[0] or y1 < core[1] or x2 > core[2] or y2 > core[3]:
        return False
    return not any(x1 < b[2] and b[0] < x2 and y1 < b[3] and b[1] < y2 for b in blocked)


bins = [key for key in area if free_bin(key)]
band_bins = [key for key in bins if inside(band, (key[0] + 0.5) * args.bin, (key[1] + 0.5) * args.bin)]
rest_bins = [key for key in bins if key not in band_bins]
bin_area = args.bin * args.bin


def summary(name, keys):
    if not keys:
        say(f"  {name}: no free bin")
        return
    fills = sorted(area[key] / bin_area for key in keys)
    densities = sorted(pins[key] / bin_area for key in keys)
    say(f"  {name:12s} {len(keys):4d} bins  cell area {100 * sum(fills) / len(fills):5.1f}% "
        f"(90th percentile {100 * fills[int(0.9 * (len(fills) - 1))]:5.1f}%, fullest {100 * fills[-1]:5.1f}%)  "
        f"pins {sum(densities) / len(densities):5.2f} per um2 (fullest {densities[-1]:5.2f})")


say(f"Cell area and pins per {args.bin:.0f} um bin free of macros and halos (taps and fill left out)")
summary("band", band_bins)
summary("rest of core", rest_bins)
summary("whole core", bins)
say()

# units in the band
band_units = Counter()
for key in band_bins:
    band_units.update(units_in_bin[key])
total = sum(band_units.values())
say("Cell area in the band by unit: " + ", ".join(
    f"{UNIT_STYLE.get(unit, (unit,))[0]} {100 * share / total:.0f}%" for unit, share in band_units.most_common(6)))

# fullest bins of the core
say("Fullest bins (lower left corner, um): cell area, pins per um2, main unit")
for key in sorted(bins, key=lambda k: -area[k])[:10]:
    unit = units_in_bin[key].most_common(1)[0][0]
    say(f"  ({key[0] * args.bin:5.0f}, {key[1] * args.bin:5.0f})  {100 * area[key] / bin_area:5.1f}%  "
        f"{pins[key] / bin_area:5.2f}  {unit}{'  in band' if key in band_bins else ''}")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"wrote {args.out}")
