#!/usr/bin/env python3
"""Slack of the paths that the metal-only change touched, before and after"""

import argparse
import re
import sys

SCENES = ["SS", "FF"]
ENDPOINT = re.compile(r"^(\S+)/D \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def read(path):
    """Worst slack of each end point by scene and side, in the order the report_checks calls wrote them."""
    slacks, scene, side = {}, -1, None
    for line in open(path):
        if line.startswith("max_delay"):
            if side != "max":
                scene += 1
            side = "max"
        elif line.startswith("min_delay"):
            side = "min"
        found = ENDPOINT.match(line.strip())
        if found:
            if scene < 0 or scene >= len(SCENES):
                sys.exit(f"metal_eco_slack: FAIL, {path} holds more scenes than {SCENES}")
            key = (SCENES[scene], side, found.group(1))
            slacks[key] = min(slacks.get(key, 1e9), float(found.group(4)))
    if not slacks:
        sys.exit(f"metal_eco_slack: FAIL, no end point read from {path}")
    return slacks


def group(name):
    found = re.match(r"u_output\.tri_out_data\[(\d+)\]", name)
    if found:
        bit = int(found.group(1))
        return "tri_out_data[20:7]" if 7 <= bit <= 20 else "tri_out_data, other bits"
    return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)
    rows = {}
    for label, data in (("before", before), ("after", after)):
        for (scene, side, name), slack in data.items():
            key = (group(name), scene, side)
            rows.setdefault(key, {}).setdefault(label, slack)
            rows[key][label] = min(rows[key][label], slack)
    print(f"{'End points':28} {'Scene':5} {'Check':6} {'Before ps':>10} {'After ps':>10}")
    for (name, scene, side), values in sorted(rows.items()):
        check = "setup" if side == "max" else "hold"
        text = [f"{values[k]:10.1f}" if k in values else f"{'(none)':>10}" for k in ("before", "after")]
        print(f"{name:28} {scene:5} {check:6} {text[0]} {text[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
