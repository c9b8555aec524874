#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PERCENT = 25.0
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
# physical cells, which carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def masters_from_def(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                return
            elif inside and words[0] == "-" and len(words) > 2:
                yield words[2]


def masters_from_verilog(path):
    # An instance starts a statement with its master, then its name (escaped or plain) and "(".
    instance = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic"}
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or layout (.def)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest share in percent")
    args = parser.parse_args()
    path = Path(args.design)
    if not path.exists():
        sys.exit(f"slvt_share: FAIL, {path} does not exist")

    # count standard cells by threshold voltage
    reader = masters_from_def if path.suffix == ".def" else masters_from_verilog
    counts = Counter()
    physical = 0
    other = Counter()
    for master in reader(path):
        match = CELL.match(master)
        if match and PHYSICAL.match(master):
            physical += 1
        elif match:
            counts[match.group(1)] += 1
        else:
            other[master] += 1
    total = sum(counts.values())
    print(f"slvt_share: {path}")
    if total == 0:
        sys.exit("slvt_share: FAIL, no standard cells found")
    for vt in ("L", "R", "SL"):
        print(f"slvt_share: {VT_NAMES[vt]:5} {counts[vt]:7d} cells  {100.0 * counts[vt] / total:6.2f}%")
    print(f"slvt_share: {total} standard cells counted; left out: {physical} tap, fill and decap cells, "
          f"{sum(other.values())} others ({' '.join(f'{name} {number}' for name, number in sorted(other.items()))})")

    share = 100.0 * counts["SL"] / total
    if share > args.limit:
        print(f"slvt_share: FAIL, SLVT share {share:.2f}% is above {args.limit:g}%")
        sys.exit(1)
    print(f"slvt_share: PASS, SLVT share {share:.2f}% (limit {args.limit:g}%)")


if __name__ == "__main__":
    main()
