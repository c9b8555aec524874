#!/usr/bin/env python3
"""Spare groups taken out of a DEF"""

import argparse
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^\s*-\s+spare_cell_(\d{3})_\w+\s+\S+\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="um; every group with a cell inside is taken out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not Path(args.def_path).is_file():
        sys.exit(f"drop_groups: no file {args.def_path}")
    text = open(args.def_path).read().splitlines(keepends=True)
    units = int(next(line.split()[3] for line in text if line.startswith("UNITS")))

    # groups with a cell in the box
    x1, y1, x2, y2 = (value * units for value in args.box)
    dropped = set()
    for line in text:
        match = SPARE.match(line)
        if match and x1 <= int(match.group(2)) <= x2 and y1 <= int(match.group(3)) <= y2:
            dropped.add(match.group(1))
    if not dropped:
        sys.exit(f"drop_groups: no spare cell of {args.def_path} lies in {args.box}")

    # copy the DEF without their cells
    kept, removed = [], 0
    for line in text:
        match = SPARE.match(line)
        if match and match.group(1) in dropped:
            removed += 1
            continue
        kept.append(line)
    for index, line in enumerate(kept):
        match = re.match(r"COMPONENTS (\d+) ;", line)
        if match:
            kept[index] = f"COMPONENTS {int(match.group(1)) - removed} ;\n"
    open(args.out, "w").writelines(kept)
    print(f"drop_groups: wrote {args.out} without groups {' '.join(sorted(dropped))} ({removed} cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
