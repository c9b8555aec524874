#!/usr/bin/env python3
"""Power of the block for the top level"""

import argparse
import csv
import gzip
import json
import pathlib
import re
import sys
import tomllib

from report_common import list_table, paragraphs, replace_generated

INSTANCES = 12
CORNER = "SS"
LIMITS = pathlib.Path("signoff/patch_evaluator.limits.toml")


def session_libraries(path):
    """Liberty files of sign-off's power session, from its script, and the corner that their names give."""
    text = path.read_text()
    libraries = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not libraries:
        raise SystemExit(f"{path}: no Liberty list found")
    libraries = re.findall(r'"([^"]+)"', libraries.group(1))
    corners = {match.group(1) for match in (re.search(r"_(SS|TT|FF)_nldm", name) for name in libraries) if match}
    if len(corners) != 1:
        raise SystemExit(f"{path}: the standard cells' Liberty files name the corners {sorted(corners)}")
    return corners.pop(), libraries


def supply_volts(libraries):
    """VDD of the first standard-cell Liberty file of the session."""
    for library in libraries:
        if "asap7sc7p5t" not in library:
            continue
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            for line in handle:
                match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", line)
                if match:
                    return float(match.group(1))
    raise SystemExit("no voltage_map of VDD in the power session's Liberty files")


def source_currents(folder, net):
    """Current through each feed point of a net in mA, from the drop check's sources and segment currents.

    A feed point is a pin box on the drop check's grid. Its current is the sum of the currents in the
    segments that leave the box, all of which flow outward.
    """
    script = (folder / f"{net}.tcl").read_text()
    line = next((line for line in script.splitlines() if line.startswith("set ::so::sources")), None)
    if line is None:
        raise SystemExit(f"{folder}/{net}.tcl: no list of feed points")
    boxes = [(layer, [int(value) / 1000.0 for value in corners]) for layer, *corners in
             re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)]
    if not boxes:
        raise SystemExit(f"{folder}/{net}.tcl: the feed point list could not be read")
    layers = {layer for layer, _ in boxes}

    def feed_point(layer, x, y):
        for index, (box_layer, (left, bottom, right, top)) in enumerate(boxes):
            if layer == box_layer and left <= x <= right and bottom <= y <= top:
                return index
        return None

    currents = [0.0] * len(boxes)
    with open(folder / f"{net}.current.csv", newline="") as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            if row[0] not in layers and row[3] not in layers:
                continue
            first = feed_point(row[0], float(row[1]), float(row[2]))
            second = feed_point(row[3], float(row[4]), float(row[5]))
            if (first is None) != (second is None):
                currents[first if first is not None else second] += abs(float(row[6])) * 1000.0
    return currents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="sign-off's output folder")
    parser.add_argument("--layout-commit", required=True)
    parser.add_argument("--target", default="make top-power", help="the make target named in the text")
    parser.add_argument("--doc", required=True, type=pathlib.Path)
    parser.add_argument("--limits", type=pathlib.Path, default=LIMITS, help="the locked limits of the design")
    args = parser.parse_args()

    report = json.loads((args.signoff / "report.json").read_text())
    figures = report["figures"]
    for name in ("power_mw", "macro_power_mw", "leakage_power_mw"):
        if name not in figures:
            raise SystemExit(f"sign-off's report has no figure {name}")
    setting = tomllib.loads(args.limits.read_text())["power"].get("corner")
    corner, libraries = session_libraries(args.signoff / "power" / "power.tcl")
    print(f"top_power: sign-off's power setting names {setting}, its session read the {corner} Liberty files")
    if corner != CORNER or setting != CORNER:
        raise SystemExit(f"sign-off's power ran at {corner}, not {CORNER}: compute {CORNER} from its activity first")
    volts = supply_volts(libraries)

    total = figures["power_mw"]
    sram = figures["macro_power_mw"]
    current = total / volts

    # Split the macros' power into what their Liberty views give at the workload's activity and what
    # sign-off adds to each from the specification.
    specified_mw = tomllib.loads(args.limits.read_text())["power"]["macro_mw"]
    with open(args.signoff / "power" / "instances.tsv", newline="") as handle:
        instances = list(csv.DictReader(handle, delimiter="\t"))
    macros = [row for row in instances if row["cell"] in specified_mw]
    if not macros:
        raise SystemExit("no SRAM macro in sign-off's power/instances.tsv")
    liberty_mw = sum(float(row["total_w"]) for row in macros) * 1000.0
    added_mw = sum(specified_mw[row["cell"]] for row in macros)
    if abs(liberty_mw + added_mw - sram) > 0.1:
        raise SystemExit(f"macro power {sram:.2f} mW is not the Liberty's {liberty_mw:.2f} plus the specified "
                         f"{added_mw:.2f} mW")
    cells = total - sram
    specified_only = (cells + added_mw) / volts
    print(f"top_power: {len(macros)} macros, {liberty_mw:.1f} mW from their Liberty, {added_mw:.1f} mW specified")
    feeds = {net: source_currents(args.signoff / "ir", net) for net in ("VDD", "VSS")}
    for net, currents in feeds.items():
        print(f"top_power: {net}: {len(currents)} feed points, {sum(currents):.1f} mA in all, "
              f"{max(currents):.2f} mA at most")
        # The feed points must carry the whole current, or the current file was misread.
        if abs(sum(currents) - current) > 0.01 * current:
            raise SystemExit(f"{net}: the feed points carry {sum(currents):.1f} mA, the power gives {current:.1f} mA")
    print(f"top_power: {total:.2f} mW at {corner}, {volts} V, {current:.1f} mA a rail")

    rows = [
        ["Total power (mW)", f"{total:.1f}", f"{total * INSTANCES:.0f}"],
        ["SRAM macros, estimate (mW)", f"{sram:.1f}", f"{sram * INSTANCES:.0f}"],
        ["of which their Liberty views (mW)", f"{liberty_mw:.1f}", f"{liberty_mw * INSTANCES:.0f}"],
        ["of which the specified macro power (mW)", f"{added_mw:.1f}", f"{added_mw * INSTANCES:.0f}"],
        ["Standard cells and wires (mW)", f"{cells:.1f}", f"{cells * INSTANCES:.0f}"],
        ["Leakage, included above (mW)", f"{figures['leakage_power_mw']:.2f}",
         f"{figures['leakage_power_mw'] * INSTANCES:.1f}"],
        [f"VDD current at {volts:.2f} V (mA)", f"{current:.1f}", f"{current * INSTANCES:.0f}"],
        [f"VSS current (mA)", f"{current:.1f}", f"{current * INSTANCES:.0f}"],
    ]
    for net, currents in feeds.items():
        rows.append([f"{net} feed points", str(len(currents)), str(len(currents) * INSTANCES)])
        rows.append([f"Largest current through one {net} feed point (mA)", f"{max(currents):.2f}",
                     f"{max(currents):.2f} at each instance"])
    table = list_table(f"Power and supply current at {corner}, sustained workload", ["Figure", "One instance",
                       f"{INSTANCES} instances"], rows)
    text = f"""The table is generated by ``scripts/top_power.py`` (``{args.target}``) from the sign-off run on the
final layout of commit {args.layout_commit}: its power check, which runs the testbench's sustained workload on
the final netlist and reads the activity with the extracted parasitics, and its static drop check, which feeds
each rail at the M7 points of the power section above. Sign-off's power settings name the {corner} corner
({volts:.2f} V), so the figures are at {corner} as they stand. Each rail's current is the total power over the
supply. The current of a feed point is the sum of the drop check's segment currents that leave its pin, and the
feed points of each rail add up to the rail's current within 1%.

{table}

The SRAM share is an estimate. The kit's SRAM views are placeholders, whose power tables give {liberty_mw:.1f} mW
at the workload's activity, and sign-off adds to them the power that the specification gives each macro (3.0 mW
for each 256x64 store bank, 2.0 mW for each 128x64 FIFO macro and 0.6 mW for each 64x21 tag macro, {added_mw:.1f}
mW in all). The table keeps both, as sign-off's power and drop checks do, so it is an upper figure. If the
specified powers are taken as the macros' whole power, one block draws {cells + added_mw:.1f} mW
({specified_only:.1f} mA a rail), and the feed point currents fall roughly in proportion. The top level has
{INSTANCES} patch evaluators, whose figures add up in the last column. The largest feed point current is that of
one point, and every instance has its own points."""
    replace_generated(args.doc, "top power", paragraphs(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
