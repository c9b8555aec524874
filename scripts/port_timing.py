#!/usr/bin/env python3
"""Port timing table of the integration notes, from the hand-off models"""

import argparse
import pathlib
import re
import sys

from liberty_tables import pin_arcs
from report_common import fmt, list_table, number, paragraphs, read_tsv, replace_generated

CORNERS = ("SS", "FF")
AGREE_PS = 2.0
PORT_LOAD_FF = 4.0

# clocks as the functional constraints set them: period, setup and hold uncertainty; the core
# clock's period is given on the command line
CORE_PERIOD_PS = 1111.0
RING_CLOCK = (10000.0, 33.0, 8.0)
CORE_UNCERTAINTY = (33.0, 8.0)

# Port groups: label, name pattern, direction, clock and the budget outside the block. The resets
# carry a bound of one core period from the pin instead of a budget.
GROUPS = [
    ("patch input valid and data", r"patch_in_(valid|data\[\d+\])", "input", "core_clk", 500.0),
    ("patch_in_ready", r"patch_in_ready", "output", "core_clk", 500.0),
    ("vertex valid and data", r"vtx_out_(valid|data\[\d+\])", "output", "core_clk", 555.0),
    ("vtx_out_ready", r"vtx_out_ready", "input", "core_clk", 555.0),
    ("triangle valid and data", r"tri_out_(valid|data\[\d+\])", "output", "core_clk", 445.0),
    ("tri_out_ready", r"tri_out_ready", "input", "core_clk", 445.0),
    ("ring inputs", r"ring_in_(valid|frame\[\d+\])|ring_node_id\[\d+\]", "input", "ring_clk", 4000.0),
    ("ring outputs", r"ring_out_(valid|frame\[\d+\])", "output", "ring_clk", 4000.0),
    ("scan_in, chains 0 to 15", r"scan_in\[(\d|1[0-5])\]", "input", "core_clk", 500.0),
    ("scan_in, chain 16", r"scan_in\[16\]", "input", "ring_clk", 500.0),
    ("scan_out, chains 0 to 15", r"scan_out\[(\d|1[0-5])\]", "output", "core_clk", 500.0),
    ("scan_out, chain 16", r"scan_out\[16\]", "output", "ring_clk", 500.0),
    ("scan_en", r"scan_en", "input", "core_clk", 500.0),
    ("core_rst_n", r"core_rst_n", "reset", "core_clk", None),
    ("ring_rst_n", r"ring_rst_n", "reset", "ring_clk", None),
]
# The models' clock-to-output arcs carry no on-chip variation derate, which the top level's own
# 5% derate puts back, so the comparison applies it.
DERATE_LATE = 1.05
DERATE_EARLY = 0.95
# A model can't hold the resets' bound, which ignores clock latency, so their differences are
# explained in the integration notes rather than judged.
EXPLAINED = {"core_rst_n", "ring_rst_n"}
REFERENCE_PORTS = {"core_clk": ("patch_in_valid", 500.0), "ring_clk": ("ring_in_valid", 4000.0)}


def model_figures(pin, clock):
    """Setup and hold constraint, or latest and earliest clock to output, at ideal edges and the port load."""
    # The output tables count the pin's own capacitance, which stands for the wire inside the block.
    points = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
              "input_net_transition": 0.0, "total_output_net_capacitance": PORT_LOAD_FF + pin["capacitance"]}
    found = {}
    for arc in pin["arcs"]:
        if arc.get("related_pin") != clock:
            continue
        kind = arc.get("timing_type")
        if kind in ("setup_rising", "hold_rising"):
            value = max(arc[table].lookup(**points) for table in ("rise_constraint", "fall_constraint") if table in arc)
            found[kind] = max(found.get(kind, value), value)
        elif kind == "rising_edge":
            values = [arc[table].lookup(**points) for table in ("cell_rise", "cell_fall") if table in arc]
            if "sdf_cond" in arc:
                found["early"] = DERATE_EARLY * min([found.get("early", min(values)) / DERATE_EARLY] + values)
            else:
                found["late"] = DERATE_LATE * max([found.get("late", max(values)) / DERATE_LATE] + values)
    return found


def corner_rows(corner, args, rows, differences, sram_groups):
    models = pin_arcs(args.models / f"patch_evaluator_{corner}.lib")
    block = {row["port"]: row for row in read_tsv(args.report / f"func_{corner}_no_drivers" / "ports.tsv")}
    signoff = {row["port"]: row for row in read_tsv(args.report / f"func_{corner}" / "ports.tsv")}

    # Budget reference of each clock, late and early, as the constraints place it.
    reference = {}
    for clock, (port, budget) in REFERENCE_PORTS.items():
        reference[clock] = (number(block[port]["arrival_max"]) - budget, number(block[port]["arrival_min"]))

    clocks = {"core_clk": (args.core_period,) + CORE_UNCERTAINTY, "ring_clk": RING_CLOCK}
    for label, pattern, direction, clock, budget in GROUPS:
        period, setup_uncertainty, hold_uncertainty = clocks[clock]
        if budget is None:
            budget = args.core_period
        late_reference, early_reference = reference[clock]
        mean = (late_reference + early_reference) / 2
        ports = [name for name in block if re.fullmatch(pattern, name)]
        if not ports:
            raise SystemExit(f"no port matches the group {label}")
        latest = []
        earliest = []
        model_margins = [[], []]
        signoff_margins = [[], []]
        group_differences = [[], []]
        untimed = 0
        for name in ports:
            figures = model_figures(models.get(name, {"arcs": [], "capacitance": 0.0}), clock)
            row = block[name]
            setup_slack, hold_slack = number(row["setup"]), number(row["hold"])
            for index, key in enumerate(("setup", "hold")):
                value = number(signoff[name][key])
                if value is not None:
                    signoff_margins[index].append(value)
            if row["setup_macro"] == "1" or row["hold_macro"] == "1":
                sram_groups.add(label)
            arrival_max, arrival_min = number(row["arrival_max"]), number(row["arrival_min"])
            if direction in ("input", "reset"):
                if "setup_rising" not in figures or setup_slack is None:
                    untimed += 1
                    continue
                # latest arrival at the pin from the clock pin edge, by the model and by the block
                model_latest = period - setup_uncertainty - figures["setup_rising"]
                block_latest = arrival_max + setup_slack
                group_differences[0].append(model_latest - block_latest)
                if direction == "reset":
                    latest.append(model_latest)
                    continue
                latest.append(model_latest - mean)
                model_margins[0].append(model_latest - late_reference - budget)
                if "hold_rising" in figures and hold_slack is not None:
                    model_earliest = figures["hold_rising"] + hold_uncertainty
                    block_earliest = arrival_min - hold_slack
                    group_differences[1].append(model_earliest - block_earliest)
                    earliest.append(model_earliest - mean)
                    model_margins[1].append(early_reference - model_earliest)
            else:
                if "late" not in figures or setup_slack is None:
                    untimed += 1
                    continue
                group_differences[0].append(figures["late"] - arrival_max)
                latest.append(figures["late"] - mean)
                required = arrival_max + setup_slack
                model_margins[0].append(required - figures["late"])
                if "early" in figures and hold_slack is not None:
                    group_differences[1].append(figures["early"] - arrival_min)
                    earliest.append(figures["early"] - mean)
                    model_margins[1].append(figures["early"] - (arrival_min - hold_slack))

        if untimed == len(ports):
            rows.append([label, direction, corner, f"{budget:.0f}", "not timed"] + [""] * 7)
            print(f"port_timing: {corner} {label}: no arc in the model")
            continue
        worst_difference = [max(values, key=abs) if values else None for values in group_differences]
        for index, value in enumerate(worst_difference):
            if value is not None:
                differences.append((corner, label, ("setup", "hold")[index], value))
        if direction == "reset":
            rows.append([label, "reset", corner, f"{budget:.0f} bound", fmt(min(latest)), "", "", "",
                         fmt(worst_difference[0], sign=True), ""])
        else:
            pick_latest = min if direction == "input" else max
            pick_earliest = max if direction == "input" else min
            rows.append([label, direction, corner, f"{budget:.0f}",
                         fmt(pick_latest(latest)), fmt(pick_earliest(earliest)) if earliest else "",
                         fmt(min(model_margins[0]), sign=True),
                         fmt(min(model_margins[1]), sign=True) if model_margins[1] else "",
                         fmt(worst_difference[0], sign=True),
                         fmt(worst_difference[1], sign=True) if worst_difference[1] is not None else ""])
        rows[-1].append(fmt(min(signoff_margins[0]), sign=True) if signoff_margins[0] else "")
        rows[-1].append(fmt(min(signoff_margins[1]), sign=True) if signoff_margins[1] else "")
        print(f"port_timing: {corner} {label}: {len(ports) - untimed} of {len(ports)} ports timed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=pathlib.Path, help="folder of the timing sessions")
    parser.add_argument("--models", required=True, type=pathlib.Path, help="folder of the hand-off Liberty models")
    parser.add_argument("--layout-commit", required=True)
    parser.add_argument("--target", default="make port-timing", help="the make target named in the text")
    parser.add_argument("--doc", required=True, type=pathlib.Path)
    parser.add_argument("--core-period", type=float, default=CORE_PERIOD_PS,
                        help="core_clk period and reset bound of the functional constraints, in ps")
    args = parser.parse_args()
    print(f"port_timing: core_clk at {args.core_period:.0f} ps, reset bound {args.core_period:.0f} ps")

    rows = []
    differences = []
    sram_groups = set()
    for corner in CORNERS:
        corner_rows(corner, args, rows, differences, sram_groups)
    for row in rows:
        if row[0] in sram_groups:
            row[0] += " [SRAM]"

    header = ["Ports", "Direction", "Corner", "Budget", "Latest", "Earliest", "Setup margin", "Hold margin",
              "Model minus block, setup", "Model minus block, hold", "Sign-off setup", "Sign-off hold"]
    table = list_table("Port timing (ps)", header, rows)
    apart = [item for item in differences if abs(item[3]) > AGREE_PS]
    within = max((abs(item[3]) for item in differences if abs(item[3]) <= AGREE_PS), default=None)
    if within is None:
        agreement = "No group agrees with the block's own timing."
    elif apart:
        agreement = f"Every other group agrees with the block's own timing within {within:.1f} ps."
    else:
        agreement = f"Every group agrees with the block's own timing within {within:.1f} ps."
    if apart:
        listing = "\n".join(f"- {corner}, {label}, {check}: {value:+.1f} ps" for corner, label, check, value in apart)
        agreement = (f"These groups differ from the block's own timing by more than {AGREE_PS:.0f} ps:\n\n"
                     f"{listing}\n\n{agreement}")
    for corner, label, check, value in apart:
        print(f"port_timing: {corner} {label} {check}: model and block differ by {value:+.1f} ps")
    if within is not None:
        print(f"port_timing: the other groups agree within {within:.1f} ps")
    if sram_groups:
        sram = "Marked [SRAM]: " + ", ".join(sorted(sram_groups)) + "."
    else:
        sram = "No group is marked [SRAM]: the worst setup and hold path of every port starts or ends at a register."
    text = f"""The table is generated by ``scripts/port_timing.py`` (``{args.target}``)
from the hand-off Liberty models of the final database of commit {args.layout_commit}, and compared with the
block's own timing of the same database with the flow's extracted parasitics, one corner to a layout tool session.
Rerun it whenever the hand-off views change.

{table}

{agreement}

{sram}"""
    replace_generated(args.doc, "port timing", paragraphs(text))
    unexplained = [item for item in apart if item[1] not in EXPLAINED]
    for corner, label, check, value in unexplained:
        print(f"port_timing: FAIL {corner} {label} {check}: the model is {value:+.1f} ps from the block")
    return 1 if unexplained else 0


if __name__ == "__main__":
    sys.exit(main())
