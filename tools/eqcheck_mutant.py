#!/usr/bin/env python3
"""Netlist with one gate changed"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--into", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--index", type=int, default=0, help="which instance of the cell, in file order")
    args = parser.parse_args()

    # swap the master of one instance; both cells have pins A, B and Y
    text = open(args.source).read()
    pattern = re.compile(rf"^(\s*){re.escape(args.cell)}(\s+)(\S+)", re.M)
    found = list(pattern.finditer(text))
    if len(found) <= args.index:
        sys.exit(f"eqcheck_mutant: {args.source} has {len(found)} instances of {args.cell}")
    match = found[args.index]
    text = text[:match.start()] + match.group(1) + args.into + match.group(2) + match.group(3) + text[match.end():]
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"eqcheck_mutant: {match.group(3)} {args.cell} -> {args.into} in {args.target}")


if __name__ == "__main__":
    main()
