#!/usr/bin/env python3
"""Worst setup paths broken down into their parts, by unit"""

import argparse
import re
import pathlib
import sys

from report_common import list_table, unit_of

# each figure is printed to 0.01 ps, so up to six of them may round apart by a few hundredths
ADD_UP_PS = 0.05


def say(text):
    print(f"path_breakdown: {text}", flush=True)


LINE = re.compile(r"^\s*(-?[\d.]+)?\s+(-?[\d.]+)\s+(?:[v^]\s+)?(.*)$")


def read_paths(path):
    """Each path of a full report as its start, end and (delay, time, description) lines."""
    text = pathlib.Path(path).read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = block.split("Endpoint: ", 1)[1].split()[0]
        rows = []
        for line in block.splitlines():
            match = LINE.match(line)
            if match and not line.startswith(("Startpoint", "Endpoint", "Path")):
                delay, time, what = match.groups()
                rows.append((float(delay) if delay else None, float(time), what.strip()))
        paths.append((start, end, rows))
    if not paths:
        sys.exit(f"path_breakdown: FAIL, {path} holds no path")
    return paths


def read_ends(path):
    """Slack of each endpoint in an endpoint report."""
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[-1] in ("(MET)", "(VIOLATED)"):
            slacks[fields[0].rsplit("/", 1)[0]] = float(fields[-2])
    if not slacks:
        sys.exit(f"path_breakdown: FAIL, {path} holds no endpoint")
    return slacks


def instance(what):
    return what.split(" ")[0].rsplit("/", 1)[0]


def find(rows, label, after=0):
    for index in range(after, len(rows)):
        if rows[index][2].startswith(label):
            return index
    sys.exit(f"path_breakdown: FAIL, no line '{label}' in a path")


def parts(path, underated):
    """Slack and its parts in ps. The parts add up to the slack, or the script stops."""
    start, end, rows = path
    arrival_index = find(rows, "data arrival time")
    first = next(index for index, row in enumerate(rows) if row[2].startswith(start + "/") or row[2].startswith(start + " "))
    launch = rows[first][1] if rows[first][2].startswith(start + "/") else rows[first - 1][1]
    arrival = rows[arrival_index][1]
    data = arrival - launch
    wire = 0.0
    for before, row in zip(rows[first:arrival_index - 1], rows[first + 1:arrival_index]):
        # a step onto another cell's pin is the wire between them
        if row[0] is not None and instance(row[2]) != instance(before[2]):
            wire += row[0]
    edge_index = find(rows, "clock ", arrival_index + 1)
    edge = rows[edge_index][1]
    required_index = find(rows, "data required time", edge_index)
    named = {}
    capture = 0.0
    for delay, time, what in rows[edge_index + 1:required_index]:
        if (what.startswith(end + "/") and delay is not None) or what.startswith("clock network delay"):
            capture = time - edge
        for label in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                      "output external delay"):
            if what.startswith(label):
                named[label] = delay
    required = rows[required_index][1]
    slack = rows[-1][1]
    crpr = named.get("clock reconvergence pessimism", 0.0)
    uncertainty = -named.get("clock uncertainty", 0.0)
    setup = -named.get("library setup time", named.get("output external delay", 0.0))
    if abs(required - arrival - slack) > ADD_UP_PS:
        sys.exit(f"path_breakdown: FAIL, {end}: required {required:.2f} - arrival {arrival:.2f} is not the slack {slack:.2f}")
    total = edge - uncertainty - setup - data - (launch - capture) + crpr
    if abs(total - slack) > ADD_UP_PS:
        sys.exit(f"path_breakdown: FAIL, {end}: the parts give {total:.2f} ps, the slack is {slack:.2f}")
    free = underated.get(end)
    return {
        "slack": slack, "data": data, "cell": data - wire, "wire": wire, "launch": launch, "capture": capture,
        "skew": launch - capture, "crpr": crpr, "setup": setup, "uncertainty": uncertainty,
        "derate": None if free is None else free - slack,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder with derated.json and underated.json")
    parser.add_argument("--title", required=True)
    parser.add_argument("--paths", type=int, default=12, help="paths shown one by one")
    parser.add_argument("--near-ps", type=float, default=50.0, help="endpoints counted by unit up to this slack")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)

    underated = read_ends(folder / "underated.txt")
    rows = [(path[1], parts(path, underated)) for path in read_paths(folder / "derated.txt")]
    say(f"{len(rows)} paths, worst slack {rows[0][1]['slack']:.1f} ps, all add up")

    lines = [args.title, "=" * len(args.title), ""]
    header = ["Endpoint", "Unit", "Slack", "Data", "Cells", "Wires", "Launch clock", "Capture clock", "Skew",
              "Credit", "Setup", "Uncertainty", "Derate"]
    shown = []
    for check, part in rows[:args.paths]:
        shown.append([f"``{check}``", unit_of(check)] +
                     [f"{part[key]:.1f}" if part[key] is not None else "not found"
                      for key in ("slack", "data", "cell", "wire", "launch", "capture", "skew", "crpr", "setup",
                                  "uncertainty", "derate")])
    lines += [list_table("Worst setup paths of the core clock at SS, in ps", header, shown), ""]

    by_unit = {}
    for check, part in rows:
        if part["slack"] > args.near_ps:
            continue
        unit = unit_of(check)
        entry = by_unit.setdefault(unit, {"count": 0, "worst": part["slack"], "data": 0.0, "skew": 0.0,
                                          "derate": 0.0})
        entry["count"] += 1
        entry["worst"] = min(entry["worst"], part["slack"])
        entry["data"] = max(entry["data"], part["data"])
        entry["skew"] = max(entry["skew"], part["skew"])
        entry["derate"] = max(entry["derate"], part["derate"] or 0.0)
    unit_rows = [[unit, str(entry["count"]), f"{entry['worst']:.1f}", f"{entry['data']:.1f}", f"{entry['skew']:.1f}",
                  f"{entry['derate']:.1f}"]
                 for unit, entry in sorted(by_unit.items(), key=lambda item: item[1]["worst"])]
    lines += [list_table(f"Endpoints within {args.near_ps:.0f} ps, by unit (of the {len(rows)} worst)",
                         ["Unit", "Endpoints", "Worst slack", "Longest data", "Largest skew", "Largest derate"],
                         unit_rows), ""]
    pathlib.Path(args.out).write_text("\n".join(lines))
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
