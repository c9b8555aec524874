#!/usr/bin/env python3
"""Spare cells added to a placed DEF"""

import argparse
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from spare_report import Cell, centroid, read_def, read_lefs  # noqa: E402

MIX = ["flop:SDFHx1_ASAP7_75t_R:2", "ao22:AO22x1_ASAP7_75t_R:1", "nand2:NAND2x1_ASAP7_75t_R:2",
       "nor2:NOR2x1_ASAP7_75t_R:2", "inv:INVx1_ASAP7_75t_R:2", "xor2:XOR2x1_ASAP7_75t_R:1",
       "buf:BUFx2_ASAP7_75t_R:1", "tiehi:TIEHIx1_ASAP7_75t_R:1", "tielo:TIELOx1_ASAP7_75t_R:1"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", nargs="+", default=MIX, help="KIND:MASTER:COUNT of every group")
    parser.add_argument("--pitch", type=float, default=16.0,
                        help="distance between neighbouring groups of the staggered grid, um")
    parser.add_argument("--cluster", nargs=3, action="append", default=[], metavar=("PATTERN", "COUNT", "RADIUS"),
                        help="extra groups on a circle around the instances of a pattern")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, _, sites = read_lefs(args.lef)
    units, die, rows, components = read_def(args.def_path, sizes)
    print(f"spare_def: read {args.def_path}, {len(components)} components, {len(rows)} rows")
    mix = []
    for entry in args.mix:
        kind, master, count = entry.split(":")
        if master not in sizes:
            sys.exit(f"spare_def: no LEF gives the size of {master}")
        mix += [(kind, index, master) for index in range(int(count))]
    site_width = sites[rows[0][1]][0]

    # staggered grid over the core: every second point of a square grid, so that the groups'
    # Manhattan reaches tile the core like diamonds
    core = (min(int(r[2]) for r in rows) / units, min(int(r[3]) for r in rows) / units,
            max(int(r[2]) + int(r[5]) * int(r[7]) for r in rows) / units,
            max(int(r[3]) for r in rows) / units)
    wanted = []
    columns = int((core[2] - core[0]) / args.pitch) + 2
    lines = int((core[3] - core[1]) / args.pitch) + 2
    for i in range(columns):
        for j in range(lines):
            x, y = core[0] + i * args.pitch, core[1] + j * args.pitch
            if (i + j) % 2 == 0 and x <= core[2] + args.pitch / 2 and y <= core[3] + args.pitch / 2:
                wanted.append((x, y))

    # extra groups around named registers
    for pattern, count, radius in args.cluster:
        cells = [Cell(name, master, x / units, y / units, orient, sizes)
                 for name, (master, x, y, orient) in components.items() if fnmatch.fnmatchcase(name, pattern)]
        if not cells:
            sys.exit(f"spare_def: no instance matches {pattern}")
        cx, cy = centroid(cells)
        for k in range(int(count)):
            angle = 2 * math.pi * (k + 0.5) / int(count)
            wanted.append((cx + float(radius) * math.cos(angle), cy + float(radius) * math.sin(angle)))
        print(f"spare_def: {count} extra groups {radius} um around {pattern} at ({cx:.2f}, {cy:.2f})")

    # Put each cell at the free row place nearest its group's point, the flops first. A group whose
    # point lies in a short row, such as one between two store banks, is stacked over several rows
    # there, and the cells too wide for it go to the nearest wider row.
    spans = []
    for name, site, rx, ry, orient, count, _, pitch, _ in rows:
        start, end = int(rx) / units, (int(rx) + int(count) * int(pitch)) / units
        spans.append((int(ry) / units + sites[site][1] / 2, start, end, int(ry), orient))
    spans.sort()
    taken = {}
    order = sorted(mix, key=lambda entry: -sizes[entry[2]][0])

    def free_place(index, x, cell_width):
        centre_y, start, end, _, _ = spans[index]
        if end - start < cell_width:
            return None
        ideal = min(max(x - cell_width / 2, start), end - cell_width)
        candidates = [ideal] + [edge for used in taken.get(index, [])
                                for edge in (used[0] - cell_width, used[1])]
        best = None
        for left in candidates:
            left = start + round((left - start) / site_width) * site_width
            if left < start - 1e-6 or left + cell_width > end + 1e-6:
                continue
            if any(left < used[1] - 1e-6 and used[0] < left + cell_width - 1e-6 for used in taken.get(index, [])):
                continue
            if best is None or abs(left - ideal) < abs(best - ideal):
                best = left
        return best

    added = []
    centres = [span[0] for span in spans]
    for group, (x, y) in enumerate(wanted):
        for kind, index, master in order:
            cell_width = sizes[master][0]
            best = None
            for row in sorted(range(len(spans)), key=lambda r: abs(centres[r] - y)):
                if best and abs(centres[row] - y) > best[0]:
                    break
                left = free_place(row, x, cell_width)
                if left is not None:
                    distance = abs(left + cell_width / 2 - x) + abs(centres[row] - y)
                    if best is None or distance < best[0]:
                        best = (distance, row, left)
            _, row, left = best
            taken.setdefault(row, []).append((left, left + cell_width))
            added.append(f"    - spare_cell_{group:03d}_{kind}_{index} {master} + PLACED "
                         f"( {round(left * units)} {spans[row][3]} ) {spans[row][4]} ;\n")
    print(f"spare_def: {len(wanted)} groups of {len(mix)} cells")

    # copy the DEF with the new components
    with open(args.def_path) as source, open(args.out, "w") as out:
        for line in source:
            if re.match(r"COMPONENTS \d+ ;", line):
                line = f"COMPONENTS {len(components) + len(added)} ;\n"
            elif line.startswith("END COMPONENTS"):
                out.writelines(added)
            out.write(line)
    print(f"spare_def: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
