#!/usr/bin/env python3
"""Trial top summary"""

import argparse
import re
import sys
from pathlib import Path


def field(text, pattern, name):
    match = re.search(pattern, text, re.M)
    if not match:
        raise SystemExit(f"summary: FAIL no {name} in the reports")
    return match.groups()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lines = []
    faults = []

    # pins and supplies
    connections = (args.build / "connections.txt").read_text()
    pins, reached = map(int, field(connections, r"^pins (\d+) reached (\d+)$", "pin count"))
    block_pins, block_reached = map(int, field(connections, r"^block_pins (\d+) reached (\d+)$", "block pin count"))
    (highest,) = field(connections, r"^highest_wire_layer (M\d+)$", "highest wire layer")
    straps, joined = map(int, field(connections, r"^block_straps (\d+) joined (\d+)$", "strap count"))
    lines.append(f"pins reached            {reached} of {pins} ({block_reached} of {block_pins} on the block)")
    lines.append(f"highest signal layer    {highest}")
    lines.append(f"block straps joined     {joined} of {straps}")
    if reached != pins or pins == 0:
        faults.append(f"{pins - reached} pins unreached")
    if int(highest[1:]) > 7:
        faults.append(f"signal wires on {highest}")
    if joined != straps or straps == 0:
        faults.append(f"{straps - joined} block straps unjoined")
    (wiring,) = field(connections, r"^wiring_faults (\S+)$", "wiring check")
    lines.append(f"wiring faults           {wiring.replace('_', ' ')}")
    if wiring != "0":
        faults.append(f"wiring check: {wiring.replace('_', ' ')}")
    drc = (args.build / "route_drc.rpt").read_text().count("violation type:")
    lines.append(f"router violations       {drc}")
    if drc:
        faults.append(f"{drc} router violations")
    for net, state in re.findall(r"^power_grid (\S+) (\S+)", connections, re.M):
        lines.append(f"power grid {net:<4}         {state}")
        if state != "ok":
            faults.append(f"power grid check of {net}: {state}")

    # layers of the GDS
    layers = (args.build / "gds_layers.txt").read_text()
    passed = "check_gds_layers: PASS" in layers
    lines.append(f"GDS above M7            {'none' if passed else 'FOUND or not checked'}")
    if not passed:
        faults.append("layer check of the GDS did not pass")

    # clock arrivals and interface slacks
    lines.append("")
    for corner in args.corners:
        arrivals = (args.build / f"clock_arrival_{corner}.txt").read_text().strip()
        lines.extend(arrivals.splitlines())
    for corner in args.corners:
        table = (args.build / f"interface_{corner}.txt").read_text().splitlines()
        lines.append("")
        lines.append(f"{corner}  {table[0]}")
        rows = [row for row in table[1:] if row.strip()]
        if len(rows) != 8:
            faults.append(f"{corner} interface table has {len(rows)} rows, not 8")
        for row in rows:
            lines.append(f"{corner}  {row}")
            words = row.split()
            group, side, count, timed = words[0], words[1], int(words[2]), int(words[3])
            setup, hold, misses = float(words[4]), float(words[5]), int(words[6])
            if timed != count:
                faults.append(f"{corner} {group} {side}: {count - timed} pins untimed")
            if misses or setup < 0 or hold < 0:
                faults.append(f"{corner} {group} {side}: setup {setup} ps, hold {hold} ps")

    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append("trial: FAIL" if faults else "trial: PASS")
    text = "\n".join(lines) + "\n"
    args.out.write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
