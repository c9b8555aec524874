#!/usr/bin/env python3
# Macro distance to the nearest top straps

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_units import MACRO_MASTERS, default_lefs, read_def, read_lef_sizes  # noqa: E402

parser = argparse.ArgumentParser(description="Distance from each macro's centre to the nearest vertical strap of each rail.")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
parser.add_argument("--layer", default="M7")
parser.add_argument("--rail", default="VSS", help="rail whose distance is checked")
parser.add_argument("--macros", default="u_cache.u_tag_way*", help="pattern of the macros that are checked")
parser.add_argument("--max-distance", type=float, default=8.0, help="um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# read the vertical straps of each rail on the layer
straps = {}
net = None
dbu = 1000
shape = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
with open(args.def_path) as text:
    section = False
    for line in text:
        if line.startswith("UNITS"):
            dbu = int(line.split()[3])
        if line.startswith("SPECIALNETS"):
            section = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not section:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
        match = shape.search(line)
        if match and match.group(1) == args.layer:
            x1 = int(match.group(3))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            if x1 == x2:
                straps.setdefault(net, []).append(x1 / dbu)
for rail in ("VDD", "VSS"):
    if not straps.get(rail):
        sys.exit(f"strap_distance: FAIL no vertical {args.layer} strap of {rail} in {args.def_path}")
    straps[rail] = sorted(set(straps[rail]))
    print(f"strap_distance: {len(straps[rail])} {args.layer} straps of {rail}")

design = read_def(args.def_path, read_lef_sizes(default_lefs(args.platform)))
macros = sorted((c for c in design.components.values() if c.master in MACRO_MASTERS), key=lambda c: c.name)
checked = [m for m in macros if fnmatch.fnmatch(m.name, args.macros)]
if not checked:
    sys.exit(f"strap_distance: FAIL no macro matches {args.macros}")

# each macro's centre against the nearest strap of each rail
lines = [f"# {args.def_path}: macro, centre x y (um), nearest {args.layer} strap and distance of VDD and of VSS (um)"]
faults = 0
for macro in macros:
    x, y = macro.center
    nearest = {rail: min(straps[rail], key=lambda strap: abs(strap - x)) for rail in ("VDD", "VSS")}
    line = f"{macro.name:<28} {x:7.2f} {y:7.2f}" + "".join(
        f"  {rail} {nearest[rail]:7.2f} {abs(nearest[rail] - x):5.2f}" for rail in ("VDD", "VSS"))
    if macro in checked and abs(nearest[args.rail] - x) > args.max_distance:
        line += f"  FAIL {args.rail} beyond {args.max_distance:g} um"
        faults += 1
    lines.append(line)
    print(line)
verdict = "FAIL" if faults else "PASS"
lines.append(f"strap_distance: {verdict} {len(checked) - faults} of {len(checked)} macros matching {args.macros} "
             f"within {args.max_distance:g} um of a {args.rail} strap")
print(lines[-1])
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
sys.exit(1 if faults else 0)
