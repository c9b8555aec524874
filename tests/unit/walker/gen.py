#!/usr/bin/env python3
# Walker bench cases

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model.walker import normalize, walk  # noqa: E402


def factor_sets(generator, mixed, uniform_step):
    """Raw (type, edges, inside) sets before normalization."""
    sets = []
    for k in range(1, 65, uniform_step):
        sets.append(("quad", [k] * 4, [k, k]))
        sets.append(("tri", [k, k, k, 0], [k, 0]))

    # Single-cell and near-single cases
    sets += [
        ("quad", [1, 1, 1, 1], [1, 1]),
        ("quad", [1, 1, 1, 1], [0, 0]),
        ("quad", [1, 1, 1, 1], [0, 1]),
        ("tri", [1, 1, 1, 0], [1, 0]),
        ("tri", [1, 1, 1, 0], [0, 0]),
        ("quad", [1, 1, 1, 1], [2, 1]),
        ("quad", [2, 1, 1, 1], [1, 1]),
        ("tri", [1, 1, 1, 0], [2, 0]),
        ("tri", [1, 2, 1, 0], [1, 0]),
    ]

    # Extreme mixes
    sets += [
        ("quad", [64, 1, 1, 1], [64, 2]),
        ("quad", [1, 64, 1, 64], [2, 64]),
        ("quad", [64, 64, 64, 64], [2, 2]),
        ("quad", [33, 64, 64, 64], [2, 2]),
        ("quad", [1, 1, 1, 1], [64, 64]),
        ("quad", [64, 64, 64, 64], [64, 2]),
        ("tri", [64, 64, 64, 0], [3, 0]),
        ("tri", [1, 1, 1, 0], [64, 0]),
        ("tri", [64, 1, 33, 0], [5, 0]),
    ]

    for _ in range(mixed):
        patch_type = generator.choice(["quad", "tri"])
        pick = lambda: generator.choice([1, 2, 3, 63, 64, generator.randint(1, 64), generator.randint(1, 64)])
        edges = [pick() for _ in range(4)]
        inside = [generator.randint(0, 64) for _ in range(2)]
        if patch_type == "tri":
            edges[3] = 0
            inside[1] = 0
        sets.append((patch_type, edges, inside))
    return sets


def write_case(out, patch_type, e, i, slot):
    steps = walk(patch_type, e, i)
    lookups = []
    triangles = []
    for step in steps:
        if step[0] == "pre":
            lookups.append((1, step[1]))
        else:
            numbers = []
            for point in step[1]:
                numbers.append(len(lookups))
                lookups.append((0, point))
            triangles.append(numbers)

    out.write("P %d %d %d %d %d %d %d %d %d %d\n" % (
        0 if patch_type == "quad" else 1, *e, *i, slot, len(lookups), len(triangles)))
    for number, (pre, (index, u, v)) in enumerate(lookups):
        out.write("L %d %d %04x %04x %04x\n" % (int(number == 0), pre, index, u, v))
    for number, corners in enumerate(triangles):
        out.write("T %d %d %d %d %d\n" % (int(number == 0), int(number == len(triangles) - 1), *corners))
    return len(lookups), len(triangles)


def main():
    parser = argparse.ArgumentParser(description="Write the expected walker lookups and triangles")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mixed", type=int, default=200)
    parser.add_argument("--uniform-step", type=int, default=1, help="take every n-th uniform factor")
    args = parser.parse_args()

    generator = random.Random(args.seed)
    sets = factor_sets(generator, args.mixed, args.uniform_step)
    lookups = triangles = 0
    with open(args.out, "w") as out:
        for patch_type, edges, inside in sets:
            e, i = normalize(patch_type, edges, inside)
            counts = write_case(out, patch_type, e, i, generator.randint(0, 63))
            lookups += counts[0]
            triangles += counts[1]
        out.write("E\n")
    print("gen: %d patches, %d lookups, %d triangles in %s" % (len(sets), lookups, triangles, args.out))


if __name__ == "__main__":
    main()
