#!/usr/bin/env python3
"""Faulty copies of a final GDS"""

import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--fault", required=True, choices=("move-cell", "extra-m5"))
    parser.add_argument("--cell", default="INVx1_ASAP7_75t_R", help="master of the instance to move")
    parser.add_argument("--step", type=float, default=0.054, help="move in x, um (one site)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not Path(args.gds).is_file():
        sys.exit(f"bad_gds: no file {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    print(f"bad_gds: read {args.gds}, top cell {top.name}")

    # move the instance of the master nearest the middle of the die by one site
    if args.fault == "move-cell":
        master = layout.cell(args.cell)
        if master is None:
            sys.exit(f"bad_gds: no cell {args.cell} in {args.gds}")
        middle = top.dbbox().center()
        instances = [inst for inst in top.each_inst() if inst.cell_index == master.cell_index()]
        if not instances:
            sys.exit(f"bad_gds: {args.cell} is placed nowhere in {top.name}")
        chosen = min(instances, key=lambda inst: (inst.dbbox().center().distance(middle), inst.dbbox().left))
        before = chosen.dbbox()
        chosen.transform(db.DTrans(db.DVector(args.step, 0)))
        print(f"bad_gds: moved the {args.cell} at {before} by {args.step} um to {chosen.dbbox()}")

    # draw a short M5 wire at the middle of the die
    else:
        middle = top.dbbox().center()
        box = db.DBox(middle.x - 0.5, middle.y - 0.012, middle.x + 0.5, middle.y + 0.012)
        top.shapes(layout.layer(50, 0)).insert(box)
        print(f"bad_gds: added the M5 (50/0) box {box}")

    layout.write(args.out)
    print(f"bad_gds: wrote {args.out} with fault {args.fault}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
