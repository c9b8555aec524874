#!/usr/bin/env python3
"""Summary of an equivalence run"""

import argparse
import json
import sys

VERDICTS = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
            4: "job, library or golden refused", 5: "tool could not run"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--expect", type=int, default=0, help="exit code that counts as a pass")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines = [f"exit code        {args.status} ({VERDICTS.get(args.status, 'unknown')})"]
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        report = None
        lines.append(f"report           unreadable: {error}")

    # compare points of the golden, and what stayed open
    if report:
        comparison = report.get("comparison", {})
        resources = report.get("resources", {})
        lines.append(f"verdict          {report.get('verdict')}")
        lines.append(f"points compared  {comparison.get('compare_points_compared')} of "
                     f"{comparison.get('compare_points_comparable')}")
        for design in report.get("designs", []):
            points = design.get("compare_points", {})
            skipped = sum(points.get("skipped", {}).values())
            lines.append(f"{design.get('role'):<16} points {points.get('collected')}, open {points.get('open')}, "
                         f"broken {points.get('broken')}, one-sided {points.get('one_sided')}, skipped {skipped}")
        counted = report.get("counted", {})
        lines.append(f"outputs          {counted.get('outputs_compared')}, box pins {counted.get('box_pins_compared')}")
        lines.append(f"registers        {counted.get('stores')} (golden, candidate)")
        lines.append(f"differences      {comparison.get('differences_found')}")
        for difference in comparison.get("differences", [])[:16]:
            lines.append(f"  {json.dumps(difference)[:200]}")
        for reason in report.get("reasons", []):
            lines.append(f"reason           {str(reason)[:200]}")
        for assumption in report.get("assumes", []):
            lines.append(f"assumes          {assumption}")
        lines.append(f"wall time s      {resources.get('wall_s', 0):.1f} (budget {report.get('budgets', {}).get('wall_s')})")
        lines.append(f"peak memory MB   {resources.get('peak_rss_mb')}")

    passed = args.status == args.expect
    lines.append(f"result           {'PASS' if passed else 'FAIL'} (expected exit {args.expect})")
    text = "\n".join(f"eqcheck_report: {line}" for line in lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
