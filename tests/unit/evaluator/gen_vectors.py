#!/usr/bin/env python3
# Evaluator bench vectors

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model.evaluate import evaluate  # noqa: E402

TYPE_QUAD = 1
TYPE_TRIANGLE = 2


def random_float(rng):
    if rng.random() < 0.005:
        return rng.choice([0, 0x80000000, 0x3F800000, 0xBF800000, 0x00000001, 0x7F7FFFFF, 0x7F800000])
    sign = rng.getrandbits(1)
    exponent = rng.randint(110, 140)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def random_coordinates(rng, triangle):
    special = [0, 1, 0x3FFF, 0x4000, 0x4001, 0x7FFF, 0x8000]
    while True:
        u = rng.choice(special) if rng.random() < 0.2 else rng.randint(0, 0x8000)
        v = rng.choice(special) if rng.random() < 0.2 else rng.randint(0, 0x8000)
        if not triangle or u + v <= 0x8000:
            return u, v


def make_patch(rng, number, kind, misses):
    triangle = kind == TYPE_TRIANGLE
    edges = [rng.randint(1, 64) for _ in range(4)]
    inside = [rng.randint(2, 64), rng.randint(2, 64)]
    if triangle:
        edges[3] = 0
        inside[1] = 0
    points = [[random_float(rng) for _ in range(3)] for _ in range(16)]
    coordinates = [random_coordinates(rng, triangle) for _ in range(misses)]
    return {"slot": (7 * number + 3) % 64, "type": kind, "edges": edges, "inside": inside,
            "points": points, "coordinates": coordinates}


def main():
    parser = argparse.ArgumentParser(description="Write evaluator bench vectors")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patches", type=int, default=40)
    parser.add_argument("--max-misses", type=int, default=14)
    parser.add_argument("--throughput", action="store_true",
                        help="two long patches, one of each type, for the cycles per group")
    parser.add_argument("--kind", choices=["mixed", "quad", "triangle"], default="mixed")
    parser.add_argument("--corrupt", type=int, default=None, metavar="N",
                        help="flip one bit of expected vertex N (to see the bench fail)")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    if args.throughput:
        patches = [make_patch(rng, 0, TYPE_QUAD, 48), make_patch(rng, 1, TYPE_TRIANGLE, 48)]
    else:
        patches = []
        for number in range(args.patches):
            kinds = {"mixed": [TYPE_QUAD, TYPE_TRIANGLE], "quad": [TYPE_QUAD], "triangle": [TYPE_TRIANGLE]}
            kind = rng.choice(kinds[args.kind])
            patches.append(make_patch(rng, number, kind, rng.randint(1, args.max_misses)))

    os.makedirs(args.out, exist_ok=True)
    print(f"writing {len(patches)} patches to {args.out}")
    seq = rng.randint(0, 255)
    expected = []
    with open(os.path.join(args.out, "patches.hex"), "w") as info, \
            open(os.path.join(args.out, "points.hex"), "w") as store, \
            open(os.path.join(args.out, "misses.hex"), "w") as misses:
        for patch in patches:
            edges = patch["edges"]
            inside = patch["inside"]
            word = (patch["slot"] | (patch["type"] << 8) | (edges[0] << 16) | (edges[1] << 24) | (edges[2] << 32)
                    | (edges[3] << 40) | (inside[0] << 48) | (inside[1] << 56)
                    | (len(patch["coordinates"]) << 64))
            info.write(f"{word:020x}\n")

            # Store rows hold the normalized header in the flags of points 0 and 1
            for p, (x, y, z) in enumerate(patch["points"]):
                flags = rng.getrandbits(31)
                if p == 0:
                    flags = edges[0] | (edges[1] << 8) | (edges[2] << 16) | (edges[3] << 24)
                if p == 1:
                    flags = inside[0] | (inside[1] << 8) | (patch["type"] << 16)
                store.write(f"{(flags << 96) | (z << 64) | (y << 32) | x:032x}\n")

            kind = "triangle" if patch["type"] == TYPE_TRIANGLE else "quad"
            for number, (u, v) in enumerate(patch["coordinates"]):
                misses.write(f"{(v << 16) | u:08x}\n")
                position, normal = evaluate(kind, patch["points"], u, v)
                data = 0
                for field, value in enumerate(list(position) + list(normal)):
                    data |= value << (32 * field)
                data |= (u << 192) | (v << 208) | ((seq % 128) << 224)
                first = int(number == 0)
                expected.append((first << 239) | ((seq % 256) << 231) | data)
                seq += 1

    if args.corrupt is not None:
        expected[args.corrupt] ^= 1 << 40
        print(f"expected vertex {args.corrupt} corrupted")
    with open(os.path.join(args.out, "expected.hex"), "w") as handle:
        for word in expected:
            handle.write(f"{word:060x}\n")
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write(f"+patches={len(patches)} +vertices={len(expected)} +first_seq={(seq - len(expected)) % 256}\n")
    print(f"{len(expected)} vertices expected")


if __name__ == "__main__":
    main()
