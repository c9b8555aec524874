#!/usr/bin/env python3
"""Faulty copies of a hand-off abstract"""

import argparse
import re
import sys


def pin_span(text, name):
    """Start and end of a pin's PORT section in the LEF text."""
    match = re.search(rf"^\s*PIN {re.escape(name)}\n.*?^(\s*PORT\n.*?^\s*END\n)", text, re.M | re.S)
    if not match:
        sys.exit(f"bad_abstract: no pin {name} with a PORT section")
    return match.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--fault", required=True, choices=("swap-bits", "other-edge"))
    parser.add_argument("--pins", nargs="+", default=["patch_in_data[0]", "patch_in_data[1]"],
                        help="the two bits to swap, or the one pin to move from the west edge to the east")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.lef).read()

    # swap the ports of two bits, so that they change places along their edge
    if args.fault == "swap-bits":
        first, second = sorted((pin_span(text, name) for name in args.pins[:2]))
        text = (text[:first[0]] + text[second[0]:second[1]] + text[first[1]:second[0]]
                + text[first[0]:first[1]] + text[second[1]:])

    # mirror a west pin's shapes onto the east edge
    else:
        width = float(re.search(r"^\s*SIZE\s+(\S+)\s+BY", text, re.M).group(1))
        start, end = pin_span(text, args.pins[0])

        def mirror(match):
            x1, y1, x2, y2 = (float(word) for word in match.group(1, 2, 3, 4))
            return f"RECT {width - x2:.3f} {y1:.3f} {width - x1:.3f} {y2:.3f} ;"

        port = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", mirror, text[start:end])
        text = text[:start] + port + text[end:]

    open(args.out, "w").write(text)
    print(f"bad_abstract: wrote {args.out} with fault {args.fault} on {' and '.join(args.pins[:2 if args.fault == 'swap-bits' else 1])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
