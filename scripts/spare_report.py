#!/usr/bin/env python3
"""Spare cell report"""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

# kinds of spare cell and the masters that each may use
KINDS = {
    "flop": r"(SDF|DFF)",
    "ao22": r"AO22x",
    "nand2": r"NAND2x",
    "nor2": r"NOR2x",
    "inv": r"INVx",
    "xor2": r"XOR2x",
    "buf": r"BUFx",
    "tiehi": r"TIEHIx",
    "tielo": r"TIELOx",
}
SPARE_NAME = re.compile(r"spare_cell_(\d{3})_(" + "|".join(KINDS) + r")_(\d+)")
# Cells without logic, which the floorplan's cell area never holds: taps, fill and decoupling
# capacitors, by name and by their LEF class.
PHYSICAL_NAME = re.compile(r"(TAPCELL|FILLER|DECAP)")
PHYSICAL_CLASS = {"CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ENDCAP"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;")


def fail(text):
    sys.exit(f"spare_report: {text}")


def read_lefs(paths):
    """Sizes and classes of the macros and sites of the LEFs."""
    sizes, classes, sites = {}, {}, {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no file {path}")
        owner, kind = None, None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if line[0] != " " and words[0] in ("MACRO", "SITE") and len(words) == 2:
                    owner, kind = words[1], words[0]
                elif owner and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        fail(f"{path}: cannot read '{line.strip()}'")
                    size = (float(words[1]), float(words[3]))
                    (sizes if kind == "MACRO" else sites)[owner] = size
                elif owner and kind == "MACRO" and words[0] == "CLASS":
                    classes[owner] = " ".join(words[1:]).rstrip(";").strip()
                elif owner and words == ["END", owner]:
                    owner = None
    if not sizes:
        fail(f"no MACRO with a SIZE in {' '.join(str(path) for path in paths)}")
    return sizes, classes, sites


def statements(handle, path):
    """Statements of a DEF section, each joined from '-' to ';'."""
    text = []
    for line in handle:
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("END "):
            if text:
                fail(f"{path}: unterminated statement '{' '.join(text)[:80]}'")
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    fail(f"{path}: the file ends inside a section")


def read_def(path, sizes):
    if not Path(path).is_file():
        fail(f"no file {path}")
    units, die, rows, components, declared = None, None, [], {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"{path}: cannot read '{line.strip()}'")
                die = numbers
            elif words[0] == "ROW":
                match = ROW.fullmatch(line.strip())
                if not match or match.group(7) != "1":
                    fail(f"{path}: cannot read '{line.strip()}'")
                rows.append(match.groups())
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                for statement in statements(handle, path):
                    match = COMPONENT.match(statement)
                    if not match or match.group(6) not in ORIENTS:
                        fail(f"{path}: unplaced or unreadable component '{statement[:100]}'")
                    name, master, _, x, y, orient = match.groups()
                    if master not in sizes:
                        fail(f"{path}: no LEF gives the size of {master} ({name})")
                    components[name.replace("\\", "")] = (master, int(x), int(y), orient)
                break

        # the rest is not needed, but a cut-off file must not pass
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - 200))
        tail = handle.read().split()
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if not rows:
        fail(f"{path}: no ROW statements")
    if declared is None or declared != len(components):
        fail(f"{path}: COMPONENTS declares {declared}, the section holds {len(components)}")
    if tail[-2:] != ["END", "DESIGN"]:
        fail(f"{path}: does not end with END DESIGN")
    return units, [n / units for n in die], rows, components


class Cell:
    __slots__ = ("name", "master", "x1", "y1", "x2", "y2")

    def __init__(self, name, master, x, y, orient, sizes):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.name, self.master = name, master
        self.x1, self.y1, self.x2, self.y2 = x, y, x + width, y + height

    @property
    def center(self):
        return ((self.x1 + self.x2) / 2, (self.y1 + self.y2) / 2)

    @property
    def area(self):
        return (self.x2 - self.x1) * (self.y2 - self.y1)


def centroid(cells):
    return (sum(c.center[0] for c in cells) / len(cells), sum(c.center[1] for c in cells) / len(cells))


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def row_samples(rows, units, sites, step):
    """Points along the centre line of every row, at the step and at both ends."""
    xs, ys, names = [], [], []
    for index, (name, site, x, y, _, count, _, pitch, _) in enumerate(rows):
        if site not in sites:
            fail(f"no LEF gives the size of site {site} of row {name}")
        start, end = int(x) / units, (int(x) + int(count) * int(pitch)) / units
        points = np.append(np.arange(start, end, step), end)
        xs.append(points)
        ys.append(np.full(len(points), int(y) / units + sites[site][1] / 2))
        names.append(np.full(len(points), index))
    return np.concatenate(xs), np.concatenate(ys), np.concatenate(names)


def draw_map(path, title, die, rows, units, sites, macros, groups, reach, near, farthest):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import klayout.db as db
    from layout_units import Design, MapDrawing, draw_legend, macro_label

    drawing = MapDrawing()
    row_layer = drawing.layer(0xe4e4e4)
    reach_layer = drawing.layer(0x9ecae1, hollow=True)
    macro_layer = drawing.layer(0x000000, hollow=True, width=2)
    spare_layer = drawing.layer(0x6baed6)
    centre_layer = drawing.layer(0x08519c)
    near_layers = [drawing.layer(colour) for colour in (0xd95f02, 0x1b9e77)]
    far_layer = drawing.layer(0xe31a1c)
    text_layer = drawing.layer(0x000000)

    # rows and macros
    for name, site, x, y, _, count, _, pitch, _ in rows:
        x1, y1 = int(x) / units, int(y) / units
        drawing.box(row_layer, x1, y1, x1 + int(count) * int(pitch) / units, y1 + sites[site][1])
    for cell in macros:
        drawing.box(macro_layer, cell.x1, cell.y1, cell.x2, cell.y2)
        label = macro_label(cell.name)
        height = min(4.0, 0.5 * (cell.x2 - cell.x1), 0.9 * (cell.y2 - cell.y1) / len(label) / 0.75)
        drawing.text(text_layer, label, (cell.x1 + cell.x2) / 2 + height / 2, (cell.y1 + cell.y2) / 2, height,
                     anchor="center", upright=True)

    # groups with their reach
    marker = 1.2
    die_region = db.Region(db.DBox(*die).to_itype(drawing.layout.dbu))
    for number, (centre, cells) in sorted(groups.items()):
        x, y = centre
        diamond = db.DPolygon([db.DPoint(x - reach, y), db.DPoint(x, y + reach),
                               db.DPoint(x + reach, y), db.DPoint(x, y - reach)])
        drawing.top.shapes(reach_layer).insert(db.Region(diamond.to_itype(drawing.layout.dbu)) & die_region)
        for cell in cells:
            drawing.box(spare_layer, cell.x1, cell.y1, cell.x2, cell.y2)
        drawing.box(centre_layer, x - marker, y - marker, x + marker, y + marker)

    # the registers near which groups are counted, and the farthest row point
    for layer, (label, cells, point, _, _) in zip(near_layers, near):
        for cell in cells:
            drawing.box(layer, cell.x1, cell.y1, cell.x2, cell.y2)
        drawing.box(layer, point[0] - marker, point[1] - marker, point[0] + marker, point[1] + marker)
    drawing.box(far_layer, farthest[0] - marker, farthest[1] - marker, farthest[0] + marker, farthest[1] + marker)
    drawing.box(macro_layer, *die)

    design = Design()
    design.die = tuple(die)
    entries = [(row_layer, "rows"), (macro_layer, "macros"), (spare_layer, "spare cells"),
               (centre_layer, "group centre"), (reach_layer, f"{reach:g} um reach of a group"),
               (near_layers[0], near[0][0]), (near_layers[1], near[1][0]), (far_layer, "farthest row point")]
    view_box = draw_legend(drawing, design, entries, text_layer, title)
    drawing.save(path, view_box, 1400)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF", help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--report", help="text file for the report")
    parser.add_argument("--map", help="PNG of the groups on the floorplan")
    parser.add_argument("--title", help="map title (default: names the DEF)")
    parser.add_argument("--floorplan", help="the floorplan stage's report, whose synthesized cell area gives the "
                        "starting utilization before the tree and repairs")
    parser.add_argument("--reach", type=float, default=20.0, help="farthest row point from a group, um")
    parser.add_argument("--step", type=float, default=0.5, help="sample step along the rows, um")
    parser.add_argument("--output-pattern", default="u_output.tri_out_data*")
    parser.add_argument("--output-radius", type=float, default=40.0)
    parser.add_argument("--output-groups", type=int, default=7)
    parser.add_argument("--core-pattern", default="u_core_regs.*")
    parser.add_argument("--core-radius", type=float, default=20.0)
    parser.add_argument("--core-groups", type=int, default=2)
    args = parser.parse_args()
    lines = []
    faults = []

    def say(text):
        print(f"spare_report: {text}")
        lines.append(text)

    def need(condition, text):
        say(f"{'ok  ' if condition else 'FAIL'} {text}")
        if not condition:
            faults.append(text)

    # design and cell sizes
    sizes, classes, sites = read_lefs(args.lef)
    print(f"spare_report: reading {args.def_path}")
    units, die, rows, components = read_def(args.def_path, sizes)
    print(f"spare_report: {len(components)} components, {len(rows)} rows")
    say(f"Spare cells of {args.def_path}")
    say("")

    # sort the components
    spares = defaultdict(dict)
    macros, logic, physical = [], [], []
    malformed = []
    for name, (master, x, y, orient) in components.items():
        cell = Cell(name, master, x / units, y / units, orient, sizes)
        match = SPARE_NAME.fullmatch(name)
        if match:
            group, kind, index = match.groups()
            spares[int(group)][(kind, int(index))] = cell
        elif name.startswith("spare_cell"):
            malformed.append(name)
        elif classes.get(master, "").startswith("BLOCK"):
            macros.append(cell)
        elif PHYSICAL_NAME.match(master) or classes.get(master) in PHYSICAL_CLASS:
            physical.append(cell)
        else:
            logic.append(cell)
    need(not malformed, f"spare names outside spare_cell_GGG_KIND_N: {len(malformed)} {' '.join(sorted(malformed)[:5])}")
    if not spares:
        need(False, "no spare cells")
        return finish(args, lines, faults)

    # cells and area by kind and master
    every = [cell for group in spares.values() for cell in group.values()]
    spare_area = sum(cell.area for cell in every)
    logic_area = sum(cell.area for cell in logic)
    macro_area = sum(cell.area for cell in macros)
    by_master = Counter((key[0], cell.master) for group in spares.values() for key, cell in group.items())
    say(f"{len(spares)} groups, {len(every)} spare cells, {spare_area:.2f} um2, "
        f"{100 * spare_area / logic_area:.2f}% of the {logic_area:.1f} um2 of other standard cells")
    say("")
    say(f"{'kind':<6} {'master':<24} {'cells':>6} {'area um2':>10}")
    for (kind, master), count in sorted(by_master.items(), key=lambda item: (list(KINDS).index(item[0][0]), item[0][1])):
        say(f"{kind:<6} {master:<24} {count:>6} {count * sizes[master][0] * sizes[master][1]:>10.2f}")
    say("")

    # starting utilization on the core of the rows
    core_x1 = min(int(row[2]) for row in rows) / units
    core_y1 = min(int(row[3]) for row in rows) / units
    core_x2 = max(int(row[2]) + int(row[5]) * int(row[7]) for row in rows) / units
    core_y2 = max(int(row[3]) / units + sites.get(row[1], (0, 0))[1] for row in rows)
    core_area = (core_x2 - core_x1) * (core_y2 - core_y1)
    say(f"Starting utilization on the {core_x2 - core_x1:.3f} x {core_y2 - core_y1:.3f} um core "
        f"({core_area:.1f} um2, {macro_area:.1f} um2 of macros, taps, fill and decaps left out)")
    say(f"  without spares {100 * (logic_area + macro_area) / core_area:6.2f}%  ({logic_area:.1f} um2 of cells)")
    say(f"  with spares    {100 * (logic_area + spare_area + macro_area) / core_area:6.2f}%  "
        f"({logic_area + spare_area:.1f} um2 of cells)")
    if args.floorplan:
        if not Path(args.floorplan).is_file():
            fail(f"no file {args.floorplan}")
        figures = {}
        for line in open(args.floorplan):
            found = re.match(r"(standard cell area um2|macro area um2)\s+([0-9.]+)$", line.strip())
            if found:
                figures[found.group(1)] = float(found.group(2))
        if len(figures) != 2:
            fail(f"{args.floorplan} gives no cell and macro area")
        synth_cells, synth_macros = figures["standard cell area um2"], figures["macro area um2"]
        say(f"Starting utilization of the synthesized netlist ({args.floorplan}), before the tree and repairs")
        say(f"  without spares {100 * (synth_cells + synth_macros) / core_area:6.2f}%  ({synth_cells:.1f} um2 of cells)")
        say(f"  with spares    {100 * (synth_cells + spare_area + synth_macros) / core_area:6.2f}%  "
            f"({synth_cells + spare_area:.1f} um2 of cells)")
    say("")

    # every group complete, every master a whole drive
    centres = {number: centroid(list(group.values())) for number, group in spares.items()}
    mix = {}
    for group in spares.values():
        for key, cell in group.items():
            mix.setdefault(key, Counter())[cell.master] += 1
    usual = {key: masters.most_common(1)[0][0] for key, masters in mix.items()}
    say("Mix of a group: " + ", ".join(f"{kind}_{index} {usual[(kind, index)]}"
                                       for kind, index in sorted(mix, key=lambda k: (list(KINDS).index(k[0]), k[1]))))
    incomplete = [f"{number:03d} lacks {' '.join(f'{k}_{i}' for k, i in sorted(set(mix) - set(group)))}"
                  for number, group in sorted(spares.items()) if set(mix) - set(group)]
    need(not incomplete, f"groups missing a cell: {len(incomplete)} {'; '.join(incomplete[:5])}")
    other = [f"{cell.name} {cell.master}" for group in spares.values() for key, cell in group.items()
             if cell.master != usual[key]]
    need(not other, f"cells whose master differs from the other groups': {len(other)} {' '.join(other[:4])}")
    wrong = [f"{cell.name} {cell.master}" for group in spares.values() for (kind, _), cell in group.items()
             if not re.match(KINDS[kind], cell.master)]
    need(not wrong, f"masters that do not match their kind: {len(wrong)} {' '.join(wrong[:4])}")
    small = sorted({cell.master for cell in every if "xp" in cell.master})
    need(not small, f"masters below x1 (xp): {' '.join(small) or 'none'}")

    # reach of the groups over the rows
    xs, ys, row_index = row_samples(rows, units, sites, args.step)
    points = np.array(list(centres.values()))
    numbers = list(centres)
    distance = np.full(len(xs), np.inf)
    nearest = np.zeros(len(xs), dtype=int)
    for index, (x, y) in enumerate(points):
        here = np.abs(xs - x) + np.abs(ys - y)
        closer = here < distance
        distance[closer] = here[closer]
        nearest[closer] = index
    far = int(np.argmax(distance))
    farthest = (float(xs[far]), float(ys[far]))
    group = numbers[nearest[far]]
    need(distance[far] <= args.reach,
         f"reach {distance[far]:.2f} um, at most {args.reach:g} um: row point ({farthest[0]:.2f}, {farthest[1]:.2f}) "
         f"on {rows[row_index[far]][0]}, nearest group {group:03d} at ({centres[group][0]:.2f}, {centres[group][1]:.2f}); "
         f"{len(xs)} points sampled every {args.step:g} um")

    # density near the triangle port register and the core registers
    near = []
    for label, pattern, flops_only, radius, least in (
            ("triangle port register", args.output_pattern, False, args.output_radius, args.output_groups),
            ("core registers", args.core_pattern, True, args.core_radius, args.core_groups)):
        cells = [cell for cell in logic if fnmatch.fnmatchcase(cell.name, pattern)
                 and (not flops_only or re.match(r"(SDFH|DFF)", cell.master))]
        if not cells:
            need(False, f"no instances match {pattern} for the {label}")
            continue
        point = centroid(cells)
        close = sorted(number for number, centre in centres.items() if manhattan(centre, point) <= radius)
        need(len(close) >= least,
             f"{len(close)} groups within {radius:g} um of the {label} ({len(cells)} cells of {pattern} centred at "
             f"({point[0]:.2f}, {point[1]:.2f})), least {least}: {' '.join(f'{n:03d}' for n in close)}")
        near.append((label, cells, point, radius, least))

    # group table
    say("")
    say(f"{'group':>5} {'x um':>8} {'y um':>8} {'cells':>6} {'area um2':>9}")
    for number, group_cells in sorted(spares.items()):
        x, y = centres[number]
        say(f"{number:03d}".rjust(5) + f" {x:>8.2f} {y:>8.2f} {len(group_cells):>6} {sum(c.area for c in group_cells.values()):>9.2f}")
    say("")

    if args.map and len(near) == 2:
        title = args.title or f"spare groups of {args.def_path}"
        draw_map(args.map, title, die, rows, units, sites, macros,
                 {number: (centres[number], list(group.values())) for number, group in spares.items()},
                 args.reach, near, farthest)
    elif args.map:
        need(False, f"no map drawn to {args.map}, since the registers to mark were not found")
    return finish(args, lines, faults)


def finish(args, lines, faults):
    for fault in faults:
        lines.append(f"FAIL {fault}")
    verdict = f"FAIL, {len(faults)} faults" if faults else "PASS"
    print(f"spare_report: {verdict}")
    lines.append(f"spare_report: {verdict}")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
        print(f"spare_report: wrote {args.report}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
