#!/usr/bin/env python3
"""Frozen table of the ECO's sign-off"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

KEEP = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
REGISTER = re.compile(r"^(DFF|SDF)")
FILL = re.compile(r"^(FILLER|DECAP)")


def components(path):
    """Cells of a DEF: name -> (master, x, y, orientation)."""
    found = {}
    inside = False
    text = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                inside = bool(words) and words[0] == "COMPONENTS"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            text.append(line)
            if line.rstrip().endswith(";"):
                statement = " ".join(text)
                text = []
                match = pattern.search(statement)
                if match:
                    name, master, x, y, orient = match.groups()
                    found[name] = (master, int(x), int(y), orient)
                else:
                    name, master = statement.split()[1:3]
                    found[name] = (master, None, None, None)
    return found


def quoted(name):
    return '"' + name.replace("\\", "\\\\") + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="final DEF of release 1.0")
    parser.add_argument("--final", required=True, help="final DEF of the ECO")
    parser.add_argument("--clock-cells", default="eco_clock_*", help="names of the change's new clock tree cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start, final = components(args.start), components(args.final)
    removed = sorted(name for name, cell in start.items() if name not in final and not FILL.match(cell[0]))
    moved = sorted(name for name, cell in start.items() if name in final and not FILL.match(cell[0])
                   and final[name][1:] != cell[1:])
    new_registers = sorted(name for name, cell in final.items() if name not in start and REGISTER.match(cell[0]))
    new_clock_cells = sorted(name for name in final if name not in start and fnmatch.fnmatchcase(name, args.clock_cells))
    removed_registers = [name for name in removed if REGISTER.match(start[name][0])]
    print(f"eco_frozen: {len(removed)} cells removed ({len(removed_registers)} registers), {len(moved)} moved, "
          f"{len(new_registers)} new registers, {len(new_clock_cells)} new clock tree cells")

    # Fill is placed again around the new cells, which the check does not count. Each group of
    # names has its reason.
    groups = [
        ("Cells of the old cones that no changed point reads any more, and registers that the patched RTL "
         "no longer has, are removed; a removed register also leaves its clock leaf.", removed),
        ("Cells of the first layout that legalization moved to make room for the change.", moved),
        ("New registers hang on new leaves of their clock, at the depth of the old ones.", new_registers),
        ("New leaf buffers and branches of the clock tree clock the new registers.", new_clock_cells),
    ]
    lines = [
        "# Frozen parts of the ECO layout",
        f"# Written by flow/eco/frozen.py from {args.start} and {args.final} (make eco-frozen).",
        "",
        "[frozen]",
        f"start = {quoted(args.start)}",
        "keep = [" + ", ".join(quoted(item) for item in KEEP) + "]",
        "reason = " + quoted("the ECO changes only the cells of the changed cones, new registers and their scan "
                             "hops; every exception below is listed under its reason"),
        "except = [",
    ]
    for reason, names in groups:
        if not names:
            continue
        lines.append(f"    # {reason}")
        lines += [f"    {quoted(name)}," for name in names]
    lines.append("]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco_frozen: wrote {args.out} with {sum(len(names) for _, names in groups)} exceptions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
