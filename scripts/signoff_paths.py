#!/usr/bin/env python3
"""Worst paths of the final layout, by unit"""

import argparse
import json
import pathlib
import sys

from report_common import fmt, list_table, number, paragraphs, read_tsv, unit_of

NEAR_PS = {"setup": 50.0, "hold": 20.0}
# A report prints every figure rounded to 0.1 ps, so each term of a sum can be 0.05 ps off.
ROUNDING_PS = 0.05
CASES = [
    ("setup", "func", "SS", "setup_path"),
    ("setup", "shift", "SS", "setup_path"),
    ("hold", "func", "FF", "hold_path"),
    ("hold", "shift", "FF", "hold_path"),
]


def worst_check(folder, stem):
    """The worst path of a session's report, as JSON and as the timer's text."""
    checks = json.loads((folder / f"{stem}.json").read_text())["checks"]
    if not checks:
        raise SystemExit(f"{folder}/{stem}.json holds no path")
    index = min(range(len(checks)), key=lambda i: checks[i]["slack"])
    text = (folder / f"{stem}.txt").read_text()
    blocks = ["Startpoint:" + block for block in text.split("Startpoint:")[1:]]
    if len(blocks) != len(checks):
        raise SystemExit(f"{folder}/{stem}: {len(blocks)} paths in the text, {len(checks)} in the JSON")
    return checks[index], blocks[index]


def excerpt(block, keep=4):
    """Start, end, the ends of the data path, every line of the required time, and the slack."""
    lines = block.rstrip().splitlines()
    head = [line for line in lines[:6] if line.strip() and not line.startswith(("Path Group", "Path Type"))]
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("-----")) + 1
        arrival = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
        required = next(i for i in range(arrival + 1, len(lines)) if lines[i].strip().endswith("data required time"))
    except StopIteration:
        raise SystemExit("a path report without its data path or required time: " + lines[0])
    body = lines[start:arrival + 1]
    if len(body) > 2 * keep + 1:
        body = body[:keep] + [f"    ... {len(body) - 2 * keep} lines ..."] + body[-keep:]
    capture = [line for line in lines[arrival + 1:required + 1] if line.strip()]
    slack = [line for line in lines[required + 1:] if "slack" in line]
    return head + [""] + body + [""] + capture + slack[-1:]


def figures_of(line):
    """The figures at the start of a report line, and the text after them."""
    tokens = line.split()
    values = []
    for index, token in enumerate(tokens):
        try:
            values.append(float(token))
        except ValueError:
            return values, " ".join(tokens[index:])
    return values, ""


def check_excerpt(name, check, lines):
    """Fail unless the printed lines of the required time add up to it, and the slack to both times."""
    def fail(reason):
        raise SystemExit(f"signoff_paths: {name}: {reason}")

    arrival_index = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    if arrival_index is None:
        fail("the excerpt has no data arrival time")
    arrival = figures_of(lines[arrival_index])[0][0]

    # add up the required time line by line
    total = 0.0
    terms = []
    required = None
    for line in lines[arrival_index + 1:]:
        values, label = figures_of(line)
        if not line.strip():
            continue
        if label == "data required time":
            required = values[0]
            break
        if label.startswith(("^ ", "v ")) and len(values) == 1:
            if abs(values[0] - total) > ROUNDING_PS * (len(terms) + 1) + 1e-6:
                fail(f"the capture pin is at {values[0]:.1f} ps, but the lines above it add up to {total:.1f} ps")
            continue
        if len(values) < 2:
            fail(f"a line of the required time without an increment: {line.strip()}")
        total += values[-2]
        terms.append((label, values[-2]))
        if abs(values[-1] - total) > ROUNDING_PS * (len(terms) + 1) + 1e-6:
            fail(f"'{label}' shows {values[-1]:.1f} ps, but the lines up to it add up to {total:.1f} ps")
    if required is None:
        fail("the excerpt has no data required time")
    if abs(required - total) > ROUNDING_PS * (len(terms) + 1) + 1e-6:
        fail(f"the required time is {required:.1f} ps, but its lines add up to {total:.1f} ps")

    # the terms that a required time is made of
    labels = [label for label, _ in terms]
    if not labels or not (labels[0].startswith("clock ") and labels[0].endswith("edge)")
                          or labels[0] in ("max_delay", "min_delay")):
        fail("the required time does not start at the capture clock edge or a path delay")
    if labels[0].startswith("clock "):
        for term in ("clock network delay", "clock uncertainty", "clock reconvergence pessimism"):
            if not any(label.startswith(term) for label in labels):
                fail(f"the required time has no '{term}' line")
    if not any(label.startswith((f"library {check} time", "output external delay")) for label in labels):
        fail(f"the required time has no {check} time")

    # slack from the two times
    slack_lines = [line for line in lines if "slack" in line]
    if not slack_lines:
        fail("the excerpt has no slack")
    slack = figures_of(slack_lines[-1])[0][0]
    expected = required - arrival if check == "setup" else arrival - required
    if abs(slack - expected) > 3 * ROUNDING_PS + 1e-6:
        fail(f"the slack is {slack:.1f} ps, but the two times give {expected:.1f} ps")
    sums = f"{terms[0][1]:.1f}" + "".join(f" {'-' if value < 0 else '+'} {abs(value):.1f}" for _, value in terms[1:])
    print(f"signoff_paths: {name}: required time {required:.1f} ps = {sums}, slack {slack:+.1f} ps, checked")


def endpoint_table(report):
    """Worst slack and the count of endpoints under NEAR_PS for each unit and case."""
    units = {}
    for check, mode, corner, _ in CASES:
        for row in read_tsv(report / f"{mode}_{corner}" / "endpoints.tsv"):
            slack = number(row[check])
            if slack is None:
                continue
            unit = unit_of(row["endpoint"])
            entry = units.setdefault(unit, {}).setdefault((check, mode), [None, 0])
            if entry[0] is None or slack < entry[0]:
                entry[0] = slack
            if slack < NEAR_PS[check]:
                entry[1] += 1
    rows = []
    first = (CASES[0][0], CASES[0][1])
    for unit in sorted(units, key=lambda name: units[name].get(first, [float("inf")])[0]):
        row = [unit]
        for check, mode, _, _ in CASES:
            worst, near = units[unit].get((check, mode), [None, 0])
            row += [fmt(worst), str(near)]
        rows.append(row)
    return rows


def signoff_figures(path):
    """Sign-off's slack figures in ps, by name, from its report."""
    if path is None or not path.exists():
        return {}
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    return {name: float(value) * 1000.0 for name, value in figures.items()
            if name.startswith(("setup_slack", "hold_slack")) and isinstance(value, (int, float))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=pathlib.Path, help="folder of the timing sessions")
    parser.add_argument("--layout-commit", required=True, help="commit that the final database was built from")
    parser.add_argument("--title", default="Worst paths of the final layout")
    parser.add_argument("--target", default="make paths", help="the make target named in the text")
    parser.add_argument("--database", required=True)
    parser.add_argument("--signoff", type=pathlib.Path, help="sign-off's report.json of the same layout")
    parser.add_argument("--signoff-spef-report", type=pathlib.Path,
                        help="folder of the same sessions with sign-off's own parasitics")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    sections = []
    results = {}
    for check, mode, corner, stem in CASES:
        path, block = worst_check(args.report / f"{mode}_{corner}", stem)
        slack = path["slack"] * 1e12
        results[(check, mode, corner)] = slack
        start = path["startpoint"]
        end = path["endpoint"]
        print(f"signoff_paths: {check} {mode} {corner}: {slack:.1f} ps from {start} to {end}")
        points = path.get("source_path") or [{}]
        macros = [point["cell"] for point in (points[0], points[-1]) if point.get("cell", "").startswith("fake")]
        sram = (f" It starts or ends at an SRAM macro ({', '.join(macros)}), whose view is typical only, so its slack "
                f"is an estimate.") if macros else ""
        if end.endswith("/SI"):
            sram += " The endpoint is a scan input, so this is a path of a stitched chain, which is timed in both modes."
        title = f"Worst {check} path, {mode} mode at {corner}"
        text = [title, "-" * len(title), "",
                paragraphs(f"Slack {slack:+.1f} ps, from ``{start}`` ({unit_of(start)}) to ``{end}`` "
                           f"({unit_of(end)}), path group {path['path_group']}.{sram}"), "", "::", ""]
        lines = excerpt(block)
        check_excerpt(f"{check} {mode} {corner}", check, lines)
        text += ["    " + line if line else "" for line in lines]
        sections.append("\n".join(text))

    header = ["Unit"]
    for check, mode, corner, _ in CASES:
        header += [f"{check} {mode} {corner} worst (ps)", f"under {NEAR_PS[check]:.0f} ps"]
    table = list_table("Endpoints by unit", header, endpoint_table(args.report))

    figures = signoff_figures(args.signoff)
    swapped = {}
    if args.signoff_spef_report:
        for check, mode, corner, stem in CASES:
            path, _ = worst_check(args.signoff_spef_report / f"{mode}_{corner}", stem)
            swapped[(check, mode, corner)] = path["slack"] * 1e12
    compare = []
    for (check, mode, corner), slack in results.items():
        theirs = figures.get(f"{check}_slack_{mode}_{corner}_ns")
        other = swapped.get((check, mode, corner))
        compare.append([check, mode, corner, fmt(slack), fmt(other), fmt(theirs),
                        fmt(None if theirs is None else slack - theirs, sign=True),
                        fmt(None if theirs is None or other is None else other - theirs, sign=True)])
        print(f"signoff_paths: {check} {mode} {corner}: {slack:.1f} ps here, {fmt(other)} with sign-off's "
              f"parasitics, {fmt(theirs)} in sign-off")
    for check in ("setup", "hold"):
        mine = min(v for k, v in results.items() if k[0] == check)
        other = min((v for k, v in swapped.items() if k[0] == check), default=None)
        theirs = figures.get(f"{check}_slack_ns")
        compare.append([check, "all", "all", fmt(mine), fmt(other), fmt(theirs),
                        fmt(None if theirs is None else mine - theirs, sign=True),
                        fmt(None if theirs is None or other is None else other - theirs, sign=True)])
    flow_apart = [abs(float(row[6])) for row in compare if row[6] != "n/a"]
    swap_apart = [abs(float(row[7])) for row in compare if row[7] != "n/a"]
    if not figures:
        agreement = "Sign-off's report of this layout was not found, so nothing was compared."
    elif swap_apart:
        agreement = (f"With the flow's parasitics the worst slacks differ from sign-off's by up to {max(flow_apart):.1f} ps, "
                     f"and with sign-off's own parasitics by up to {max(swap_apart):.1f} ps. Sign-off extracts the "
                     f"layout again from the final DEF, with OpenROAD's extractor and the same rules, and times it in "
                     f"OpenROAD, while the flow's SPEF comes from the layout tool's extractor. The two extractions "
                     f"therefore account for the difference, and what remains on the same parasitics lies in the "
                     f"timers.")
    else:
        agreement = (f"With the flow's parasitics the worst slacks differ from sign-off's by up to {max(flow_apart):.1f} "
                     f"ps. The sessions on sign-off's own parasitics were not run.")
    compare_table = list_table("Worst slack against sign-off (ps)",
                               ["Check", "Mode", "Corner", "Flow parasitics", "Sign-off parasitics", "Sign-off",
                                "Difference, flow parasitics", "Difference, sign-off parasitics"], compare)

    introduction = paragraphs(f"""This record is generated by ``scripts/signoff_paths.py`` (``{args.target}``) from the
final database of commit {args.layout_commit} (``{args.database}``) and the parasitics that the flow extracted for
each corner. Each mode and corner is timed in a layout tool session of its own, with one corner's Liberty, that
corner's SPEF, the committed constraints of the mode and propagated clocks, as sign-off times them. Setup is shown
at SS and hold at FF, in ps. Each excerpt gives the launch clock, the first and last stages of the data path and
then every line of the required time: the capture clock edge, its network delay, the uncertainty, the common-path
credit (clock reconvergence pessimism) and the library's setup or hold time, or the path delay where a path has
one. The script stops if these lines do not add up to the required time, or the slack does not follow from the
two times.""")
    document = f"""{args.title}
{"=" * len(args.title)}

{introduction}

""" + "\n\n".join(sections) + f"""

Endpoints by unit
-----------------

Every timed endpoint is put in the unit that its instance name lies in (ports under "port", cells that the flow
added at the top, such as clock and port buffers, under "top level"). The table gives each unit's worst slack
and the number of its endpoints whose setup slack is under {NEAR_PS["setup"]:.0f} ps or whose hold slack is under
{NEAR_PS["hold"]:.0f} ps, sorted by functional setup slack.

{table}

Agreement with sign-off
-----------------------

{compare_table}

{paragraphs(agreement)}
"""
    args.out.write_text(document)
    print(f"signoff_paths: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
