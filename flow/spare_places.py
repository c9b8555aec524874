#!/usr/bin/env python3
"""Spare group places"""

import argparse
import sys

import numpy as np

# sampling of the rows for the cover, in um
SAMPLE_STEP_X = 1.0
SAMPLE_ROWS = 4
CANDIDATE_STEP_X = 2.0
CANDIDATE_ROWS = 8


def say(text):
    print(f"spare_places: {text}", flush=True)


def read_input(path):
    rows, near, reach = [], [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "row":
                rows.append([float(value) for value in fields[1:5]])
            elif fields[0] == "near":
                near.append((fields[1], float(fields[2]), int(fields[3]), float(fields[4]), float(fields[5])))
            elif fields[0] == "reach":
                reach = float(fields[1])
            else:
                sys.exit(f"spare_places: FAIL, line {number} of {path} not understood: {line.strip()}")
    if not rows or reach is None:
        sys.exit(f"spare_places: FAIL, {path} gives no rows or no reach")
    return rows, near, reach


def row_points(rows, step_x, every):
    """Points on the centre line of every n-th row, by row height order."""
    heights = sorted({row[1] for row in rows})
    kept = set(heights[::every])
    points = []
    for x0, y0, x1, y1 in rows:
        if y0 not in kept:
            continue
        xs = np.arange(x0 + step_x / 2, x1, step_x) if x1 - x0 > step_x else [(x0 + x1) / 2]
        for x in xs:
            points.append((x, (y0 + y1) / 2))
    return np.array(points)


def distances(points, centres):
    """Manhattan distance of each point (rows) to each centre (columns)."""
    return np.abs(points[:, None, 0] - centres[None, :, 0]) + np.abs(points[:, None, 1] - centres[None, :, 1])


def cover(points, candidates, reach):
    """Greedy cover: the candidate that reaches the most points not yet reached, until every point is."""
    reached = np.zeros((len(points), len(candidates)), dtype=bool)
    for start in range(0, len(candidates), 256):
        reached[:, start:start + 256] = distances(points, candidates[start:start + 256]) <= reach
    open_points = np.ones(len(points), dtype=bool)
    chosen = []
    while open_points.any():
        gain = reached[open_points].sum(axis=0)
        best = int(np.argmax(gain))
        if gain[best] == 0:
            sys.exit("spare_places: FAIL, a row point lies beyond the reach of every candidate")
        chosen.append(best)
        open_points &= ~reached[:, best]
    return candidates[chosen]


def densify(centres, candidates, name, radius, count, x, y):
    """Add groups within the radius of a point until it has the count, each as far from the others as it can."""
    target = np.array([[x, y]])
    inside = candidates[distances(candidates, target)[:, 0] <= radius * 0.75]
    if len(inside) == 0:
        sys.exit(f"spare_places: FAIL, no row near {name}")
    added = 0
    while (distances(centres, target)[:, 0] <= radius).sum() < count:
        spread = distances(inside, centres).min(axis=1)
        centres = np.vstack([centres, inside[int(np.argmax(spread))]])
        added += 1
    say(f"{name}: {(distances(centres, target)[:, 0] <= radius).sum()} groups within {radius:g} um "
        f"of ({x:.1f}, {y:.1f}), {added} added")
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input", help="rows, reach and points that need more groups, from the place stage")
    parser.add_argument("output", help="group centres, x and y in um, one a line")
    args = parser.parse_args()

    rows, near, reach = read_input(args.input)
    points = row_points(rows, SAMPLE_STEP_X, SAMPLE_ROWS)
    candidates = row_points(rows, CANDIDATE_STEP_X, CANDIDATE_ROWS)
    say(f"{len(rows)} rows, {len(points)} sample points, {len(candidates)} candidate places, reach {reach:g} um")

    # cover the rows, then thicken where changes land
    centres = cover(points, candidates, reach)
    say(f"cover: {len(centres)} groups")
    for name, radius, count, x, y in near:
        centres = densify(centres, candidates, name, radius, count, x, y)

    # farthest sample point
    farthest = distances(points, centres).min(axis=1)
    worst = int(np.argmax(farthest))
    say(f"{len(centres)} groups, farthest sample point {farthest[worst]:.1f} um at "
        f"({points[worst][0]:.1f}, {points[worst][1]:.1f})")

    # west to east in bands from south to north, so that names follow the place
    order = sorted(range(len(centres)), key=lambda k: (round(centres[k][1] // 20), centres[k][0]))
    with open(args.output, "w") as handle:
        for k in order:
            handle.write(f"{centres[k][0]:.3f} {centres[k][1]:.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
