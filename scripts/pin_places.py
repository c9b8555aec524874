#!/usr/bin/env python3
"""Signal pin places of a final DEF, for a layout that must keep them"""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);\s*$", re.S | re.M)
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF whose pins are kept")
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)

    rows = []
    for block in re.split(r"\n(?=\s*- )", section):
        if "+ SPECIAL" in block or "+ NET" not in block:
            continue
        name = block.split()[1]
        layers = LAYER.findall(block)
        place = PLACE.search(block)
        if len(layers) != 1 or not place:
            sys.exit(f"pin_places: FAIL, pin {name} has {len(layers)} shapes and "
                     f"{'a' if place else 'no'} place; only one shape a pin is handled")
        layer, x0, y0, x1, y1 = layers[0]
        x = int(place.group(1)) + (int(x0) + int(x1)) / 2
        y = int(place.group(2)) + (int(y0) + int(y1)) / 2
        if place.group(3) != "N":
            sys.exit(f"pin_places: FAIL, pin {name} is placed with orientation {place.group(3)}")
        rows.append(f"{name}\t{layer}\t{x / units:.3f}\t{y / units:.3f}")
    if not rows:
        sys.exit(f"pin_places: FAIL, no signal pin in {args.def_file}")
    header = [f"# Signal pin places of {args.source}, written by scripts/pin_places.py; do not edit.",
              "# name, layer, x and y of the pin's centre in um"]
    Path(args.out).write_text("\n".join(header + rows) + "\n")
    print(f"pin_places: wrote {len(rows)} pins to {args.out}")


if __name__ == "__main__":
    main()
