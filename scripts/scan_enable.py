#!/usr/bin/env python3
"""Scan enable delay table of the integration notes"""

import argparse
import pathlib
import sys

from report_common import list_table, paragraphs, replace_generated


def read_report(path):
    """Loads, worst slacks and settings of the measuring session."""
    loads = {}
    slacks = {}
    settings = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("register", "gate"):
            loads[fields[0]] = {"count": int(fields[1]), "latest": float(fields[3]), "latest_pin": fields[4],
                                "earliest": float(fields[6]), "earliest_pin": fields[7]}
        elif fields[0].startswith("slack_"):
            key = (fields[0][6:], fields[1])
            slack = float(fields[2])
            if key not in slacks or slack < slacks[key][0]:
                slacks[key] = (slack, fields[3])
        else:
            settings[fields[0]] = " ".join(fields[1:])
    for kind in ("register", "gate"):
        if kind not in loads:
            raise SystemExit(f"{path}: no line for the {kind} loads")
    for key in (("max", "core_clk"), ("min", "core_clk")):
        if key not in slacks:
            raise SystemExit(f"{path}: no {key[0]} slack on core_clk")
    return loads, slacks, settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=pathlib.Path, help="folder of the measuring session")
    parser.add_argument("--layout-commit", required=True)
    parser.add_argument("--target", default="make scan-enable", help="the make target named in the text")
    parser.add_argument("--doc", required=True, type=pathlib.Path)
    args = parser.parse_args()

    loads, slacks, settings = read_report(args.report / "scan_enable.txt")
    rows = []
    for kind, label in (("register", "scan register SE pins"), ("gate", "clock gate SE pins")):
        entry = loads[kind]
        rows.append([label, str(entry["count"]), f"{entry['earliest']:.0f}", f"{entry['latest']:.0f}",
                     f"``{entry['latest_pin']}``"])
        print(f"scan_enable: {label}: {entry['earliest']:.1f} to {entry['latest']:.1f} ps")
    table = list_table(f"Delay from the scan_en pin at {settings.get('corner', 'SS')} (ps)",
                       ["Loads", "Count", "Shortest", "Longest", "Farthest pin"], rows)
    setup = min(slack for (delay, _), (slack, _) in slacks.items() if delay == "max")
    hold = min(slack for (delay, _), (slack, _) in slacks.items() if delay == "min")
    text = f"""Both modes hold ``scan_en`` constant, so sign-off never times a change of it. Its delay was measured
separately by ``scripts/scan_enable_delay.tcl`` and ``scripts/scan_enable.py`` (``{args.target}``), on the final database of commit {args.layout_commit} with the flow's extracted SS parasitics,
in functional mode with the case analysis on ``scan_en`` removed. Each delay counts from the input of the BUFx4
that drives the pin in the sign-off set-up, so it includes that buffer's few ps.

{table}

"""
    if setup >= 0 and hold >= 0:
        text += f"""With ``scan_en`` free and the 500 ps port budget of the patch input, every SE pin still meets setup at
the next edge of its clock with {setup:.0f} ps to spare and hold with {hold:.0f} ps. You can therefore switch
``scan_en`` like any other core input, between the clock edge and 500 ps after the mean clock arrival, even at the
functional clock. At the 10 ns shift clock one cycle is ample."""
    else:
        slowest = max(entry["latest"] for entry in loads.values())
        text += f"""With ``scan_en`` free and the 500 ps port budget of the patch input, the SE pins miss setup at the
next edge of their clock by up to {max(0.0, -setup):.0f} ps and hold by up to {max(0.0, -hold):.0f} ps, so
``scan_en`` must not change while the functional clock runs. Switch it with the clocks at the 10 ns shift period,
where one cycle covers the longest delay of {slowest:.0f} ps, and no earlier than {max(0.0, -hold):.0f} ps after
the mean clock arrival, so that hold is met."""
    replace_generated(args.doc, "scan enable", paragraphs(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
