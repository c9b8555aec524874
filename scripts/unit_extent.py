#!/usr/bin/env python3
# Unit extents of a placed layout

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_units import LANES, load_design, whole_unit  # noqa: E402

parser = argparse.ArgumentParser(description="Measure where each unit and the vertex output path were placed.")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
parser.add_argument("--bin", type=float, default=5.0, help="cluster bin edge, um")
parser.add_argument("--label", help="name of the layout in the report's title; default its path")
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = load_design(args.def_path, args.netlist, args.platform)
components = design.components
cells = [c for c in components.values() if c.kind == "cell"]
macros = [c for c in components.values() if c.kind == "macro"]
lines = []


def say(text=""):
    print(text)
    lines.append(text)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))]


def spread(group):
    xs = [c.center[0] for c in group]
    ys = [c.center[1] for c in group]
    area = sum(c.area for c in group)
    centroid = (sum(c.center[0] * c.area for c in group) / area, sum(c.center[1] * c.area for c in group) / area)
    full = (min(xs), min(ys), max(xs), max(ys))
    core = (percentile(xs, 0.05), percentile(ys, 0.05), percentile(xs, 0.95), percentile(ys, 0.95))
    return centroid, full, core


def box_text(box):
    return f"({box[0]:.0f}, {box[1]:.0f}) to ({box[2]:.0f}, {box[3]:.0f})"


# Bins in which a unit holds at least a quarter of the cell area count as its own; a cluster is a
# set of such bins that touch at an edge or a corner.
def clusters(group):
    size = args.bin
    unit_area = defaultdict(float)
    for c in group:
        unit_area[(int(c.center[0] // size), int(c.center[1] // size))] += c.area
    dense = {key for key, area in unit_area.items() if area >= 0.25 * all_area[key]}
    members = Counter()
    for c in group:
        key = (int(c.center[0] // size), int(c.center[1] // size))
        if key in dense:
            members[key] += 1
    found = []
    seen = set()
    for start in dense:
        if start in seen:
            continue
        stack = [start]
        seen.add(start)
        component = []
        while stack:
            key = stack.pop()
            component.append(key)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    other = (key[0] + dx, key[1] + dy)
                    if other in dense and other not in seen:
                        seen.add(other)
                        stack.append(other)
        count = sum(members[key] for key in component)
        xs = [key[0] for key in component]
        ys = [key[1] for key in component]
        found.append((count, (min(xs) * size, min(ys) * size, (max(xs) + 1) * size, (max(ys) + 1) * size), component))
    found.sort(key=lambda item: -item[0])
    return found, dense


all_area = defaultdict(float)
for c in cells + [c for c in components.values() if c.kind == "flow"]:
    all_area[(int(c.center[0] // args.bin), int(c.center[1] // args.bin))] += c.area

say(f"Unit extents of {args.label or args.def_path}, written by scripts/unit_extent.py")
say(f"die {box_text(design.die)} um, cluster bins {args.bin:.0f} um")
say()

# measure the macros and the constant buffer
say("Macros (um)")
for macro in sorted(macros, key=lambda m: m.name):
    say(f"  {macro.name:32s} ({macro.x:6.1f}, {macro.y:6.1f}) to ({macro.x + macro.width:6.1f}, {macro.y + macro.height:6.1f})")
stores = [m for m in macros if m.name.startswith("u_store.")]
fifos = [m for m in macros if m.name.startswith("u_output.u_fifo")]
store_x = (min(m.x for m in stores), max(m.x + m.width for m in stores))
# With one row of banks along the north edge, the band below it takes the channel's place.
south_row = [m for m in stores if m.y < design.die[3] / 2]
north_row = [m for m in stores if m.y >= design.die[3] / 2]
store_south = max(m.y + m.height for m in south_row) if south_row else design.die[1]
store_north = min(m.y for m in north_row) if north_row else design.die[3]
channel_name = "channel between rows" if south_row and north_row else "band free of store banks"
band_name = "channel" if south_row and north_row else "band free of store banks"
fifo_box = (min(m.x for m in fifos), min(m.y for m in fifos),
            max(m.x + m.width for m in fifos), max(m.y + m.height for m in fifos))
constant_buffer = [c for c in cells if c.name.startswith("u_evaluator.u_cb.")]
cb_centroid, _, cb_core = spread(constant_buffer)
say(f"  store columns span x {store_x[0]:.1f} to {store_x[1]:.1f}, {channel_name} y {store_south:.1f} to {store_north:.1f}")
say(f"  FIFO macros span {box_text(fifo_box)}")
say(f"  constant buffer registers: centroid ({cb_centroid[0]:.0f}, {cb_centroid[1]:.0f}), 5-95% box {box_text(cb_core)}")
say()

# measure every unit
say("Units: cells, area-weighted centroid, 5-95% box and full box of cell centres (um), clusters of more than 5% of the cells")
say("(laneN counts its register file, which laneN_rf gives alone)")
by_unit = defaultdict(list)
for c in cells:
    by_unit[c.unit].append(c)
    if c.unit.endswith("_rf"):
        by_unit[whole_unit(c.unit)].append(c)
split_units = []
unit_bins = {}
for unit in ["input", "walker", "cache", "setup", "sequencer", "lane0", "lane0_rf", "lane1", "lane1_rf",
             "lane2", "lane2_rf", "writeback", "output", "ring"]:
    group = by_unit[unit]
    if not group:
        say(f"  {unit}: no cells")
        continue
    centroid, full, core = spread(group)
    found, dense = clusters(group)
    unit_bins[unit] = dense
    major = [item for item in found if item[0] > 0.05 * len(group)]
    in_bins = sum(item[0] for item in found)
    say(f"  {unit:10s} {len(group):6d} cells  centroid ({centroid[0]:5.0f}, {centroid[1]:5.0f})  "
        f"5-95% {box_text(core)}  full {box_text(full)}")
    for count, box, _ in major:
        say(f"  {'':10s} cluster of {count} cells ({100 * count / len(group):.0f}%) in {box_text(box)}")
    say(f"  {'':10s} {100 * (len(group) - in_bins) / len(group):.0f}% of the cells lie outside the unit's own bins")
    if len(major) > 1 and unit in LANES:
        split_units.append(unit)
say()

# place the lanes against the floorplan
say("Lanes against the floorplan (um)")
for lane in LANES:
    centroid, full, core = spread(by_unit[lane])
    dx = centroid[0] - cb_centroid[0]
    dy = centroid[1] - cb_centroid[1]
    say(f"  {lane}: {dx:+.0f} x, {dy:+.0f} y from the constant buffer; west edge of its 5-95% box "
        f"{core[0] - store_x[1]:+.0f} from the east end of the store columns; east edge {core[2] - fifo_box[0]:+.0f} "
        f"from the FIFO macros' west edge; y {core[1]:.0f} to {core[3]:.0f} against the {band_name} {store_south:.0f} to {store_north:.0f}")
say()


# check the store buses against the lanes
def unit_pins(pins):
    return Counter(components[inst].unit for inst, _ in pins
                   if inst in components and components[inst].kind in ("cell", "flow"))


say("Store buses: nets on each bank's read data and on its address and write data, and the lane bins their pin boxes cover")
store_nets = defaultdict(list)
for name, pins in design.nets.items():
    for inst, pin in pins:
        if inst in components and inst.startswith("u_store.") and not pin.startswith(("clk", "VDD", "VSS")):
            store_nets[re.sub(r"\[\d+\]$", "", pin)].append(name)
            break
crossing = Counter()
for pin, names in sorted(store_nets.items()):
    units = Counter()
    for name in names:
        pins = design.nets[name]
        units.update(unit_pins(pins))
        points = [components[inst].center for inst, _ in pins if inst in components]
        points += [design.pins[port] for inst, port in pins if inst == "PIN" and port in design.pins]
        x1, x2 = min(p[0] for p in points), max(p[0] for p in points)
        y1, y2 = min(p[1] for p in points), max(p[1] for p in points)
        for lane in LANES:
            if any(x1 <= (bx + 0.5) * args.bin <= x2 and y1 <= (by + 0.5) * args.bin <= y2 for bx, by in unit_bins[lane]):
                crossing[(pin, lane)] += 1
    top_units = ", ".join(f"{unit} {count}" for unit, count in units.most_common(4))
    lane_text = ", ".join(f"{lane} {crossing[(pin, lane)]}" for lane in LANES)
    say(f"  {pin:10s} {len(names):4d} nets  cell pins by unit: {top_units}  nets whose box covers a lane bin: {lane_text}")
say()

# trace the vertex output path
say("Vertex output path: registers and pins, centroid, 5-95% box and full box (um)")


def path_group(label, group):
    if not group:
        say(f"  {label}: none found")
        return
    centroid, full, core = spread(group)
    say(f"  {label:38s} {len(group):4d}  ({centroid[0]:4.0f}, {centroid[1]:4.0f})  5-95% {box_text(core)}  full {box_text(full)}")


def name_groups(group):
    def group_name(c):
        if c.kind == "flow":
            return re.sub(r"[\d_]+$", "", c.name) + " buffers"
        if re.fullmatch(r"_\d+_", c.name):
            return f"{c.unit} logic"
        return re.sub(r"\[\d+\]", "", c.name.split("$")[0])
    names = Counter(group_name(c) for c in group)
    ordered = sorted(names.items(), key=lambda item: (-item[1], item[0]))
    return ", ".join(f"{name} {count}" for name, count in ordered[:4])


write_data = [c for c in cells if re.match(r"u_evaluator\.vtx_wr_data\[", c.name)]
head_data = [c for c in cells if re.match(r"u_output\.head_data\[", c.name)]
spare_data = [c for c in cells if re.match(r"u_output\.spare_data\[", c.name)]

# trace the write-data registers back through logic to the first registers
drivers = {}
sinks = defaultdict(list)
for name, pins in design.nets.items():
    for inst, pin in pins:
        if pin in ("Y", "QN", "Q", "CON", "SN") or pin.startswith(("rd_out", "rdata_out")):
            drivers[name] = inst
        else:
            sinks[inst].append((name, pin))
register = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
sources = set()
cone = set()
stack = [c.name for c in write_data]
visited = set(stack)
while stack:
    inst = stack.pop()
    for net, pin in sinks[inst]:
        if pin in ("CLK", "SI", "SE"):
            continue
        driver = drivers.get(net)
        if driver is None or driver in visited or driver not in components:
            continue
        visited.add(driver)
        if register.match(components[driver].master) or components[driver].kind == "macro":
            sources.add(driver)
        else:
            cone.add(driver)
            stack.append(driver)
source_cells = [components[name] for name in sources if components[name].kind != "macro"]
cone_cells = [components[name] for name in cone]
by_source_unit = defaultdict(list)
for c in source_cells:
    by_source_unit[whole_unit(c.unit)].append(c)
for unit, group in sorted(by_source_unit.items(), key=lambda item: (-len(item[1]), item[0])):
    path_group(f"source registers in {unit}", group)
    say(f"  {'':38s} {name_groups(group)}")
path_group("logic between sources and write data", [c for c in cone_cells if c.kind == "cell"])
repair_buffers = [c for c in cone_cells if c.kind == "flow"]
path_group("repair buffers in that logic", repair_buffers)
say(f"  {'':38s} {name_groups(repair_buffers)}")
path_group("u_evaluator.vtx_wr_data registers", write_data)
path_group("u_output.head_data registers", head_data)
path_group("u_output.spare_data registers", spare_data)
out_pins = [(name, xy) for name, xy in design.pins.items() if name.startswith("vtx_out_data")]
if out_pins:
    ys = [xy[1] for _, xy in out_pins]
    xs = [xy[0] for _, xy in out_pins]
    say(f"  {'vtx_out_data pins':38s} {len(out_pins):4d}  x {min(xs):.0f} to {max(xs):.0f}, y {min(ys):.0f} to {max(ys):.0f}")

# find what drives the FIFO write data and what its read data reaches
fifo_drivers = []
fifo_loads = []
for name, pins in design.nets.items():
    fifo_pins = [pin for inst, pin in pins if inst.startswith("u_output.u_fifo")]
    if any(pin.startswith("wdata_in") for pin in fifo_pins) and drivers.get(name) in components:
        fifo_drivers.append(components[drivers[name]])
    if any(pin.startswith("rdata_out") for pin in fifo_pins):
        fifo_loads += [components[inst] for inst, _ in pins if inst in components and components[inst].kind != "macro"]
path_group("drivers of FIFO write data", fifo_drivers)
say(f"  {'':38s} {name_groups(fifo_drivers)}")
path_group("loads of FIFO read data", fifo_loads)
say(f"  {'':38s} {name_groups(fifo_loads)}")
say()

say("Lanes in two or more clusters of more than 5% of their cells: " + (", ".join(split_units) if split_units else "none"))

with open(args.out, "w") as report:
    report.write("\n".join(lines) + "\n")
print(f"wrote {args.out}")
