#!/usr/bin/env python3
"""Build the output testbench and run it on random patches of vertices and triangles."""

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
AGE_LIMIT = 124


def patch_stream(seed, triangles, age_limit):
    """Commands in walker order. A reused vertex is at most age_limit behind the newest one."""
    rng = random.Random(seed)
    commands = []
    newest = -1
    count = 0
    stats = {"patches": 0, "vertices": 0, "triangles": 0, "reuse_age_115_plus": 0}
    next_mode = 0

    while count < triangles:
        if count >= next_mode:
            vtx_ready = rng.choice([100, 100, 70, 30, 5])
            tri_ready = rng.choice([100, 100, 70, 30, 5])
            write = rng.choice([100, 50, 20])
            gap = rng.choice([0, 0, 2, 8])
            commands.append(f"2 {vtx_ready} {tri_ready} {write} {gap}")
            next_mode = count + rng.randrange(100, 600)

        size = rng.choice([1, 1, 1, 2, 2, 3, 5, 8, 20, 40, 200, 700])
        pre = rng.choice([0, 0, 1, 3, 9, 30])
        new_share = rng.choice([0.2, 0.4, 0.6])
        domain = rng.randrange(2)
        vertices = []
        stats["patches"] += 1

        def allocate():
            nonlocal newest
            newest += 1
            commands.append(f"0 {int(not vertices)}")
            vertices.append(newest)
            stats["vertices"] += 1
            return newest

        for _ in range(pre):
            allocate()

        for t in range(size):
            chosen = []
            for _ in range(3):
                candidates = [v for v in vertices[-(age_limit + 1):] if newest - v <= age_limit and v not in chosen]
                if not candidates or rng.random() < new_share:
                    chosen.append(allocate())
                    continue
                pick = rng.random()
                if pick < 0.45:
                    old = [v for v in candidates if newest - v >= age_limit - 10]
                    vertex = rng.choice(old or candidates)
                elif pick < 0.8:
                    vertex = rng.choice(candidates[-8:])
                else:
                    vertex = rng.choice(candidates)
                if newest - vertex >= 115:
                    stats["reuse_age_115_plus"] += 1
                chosen.append(vertex)
            commands.append(f"1 {chosen[0]} {chosen[1]} {chosen[2]} {int(t == 0)} {int(t == size - 1)} {domain}")
            stats["triangles"] += 1
            count += 1
    return commands, stats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=4, help="number of random streams")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--triangles", type=int, default=30000)
    parser.add_argument("--age-limit", type=int, default=AGE_LIMIT,
                        help="reuse window of the stream (a value above 126 breaks the ordering rules)")
    parser.add_argument("--files", default="tests/unit/output/files.f", help="source list, from the top folder")
    parser.add_argument("--build", default=os.environ.get("OUTPUT_BUILD", str(ROOT / "build" / "unit_output")))
    args = parser.parse_args()

    work = Path(args.build).resolve()
    work.mkdir(parents=True, exist_ok=True)

    print(f"output: building in {work}", flush=True)
    build = subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wall", "-Wno-fatal",
                            "-Wno-DECLFILENAME", "-Wno-INITIALDLY", "-Wno-PROCASSINIT",
                            "--top-module", "output_tb", "-Mdir", str(work / "obj"), "-o", "output_tb",
                            "-f", args.files],
                           cwd=ROOT, capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stderr)
        print("output: FAIL, the testbench did not build")
        return 1
    warnings = [line for line in build.stderr.splitlines() if line.startswith("%Warning")]
    print(f"output: built with {len(warnings)} warnings (build.log)", flush=True)

    failed = 0
    for seed in range(args.first_seed, args.first_seed + args.seeds):
        commands, stats = patch_stream(seed, args.triangles, args.age_limit)
        stim = work / f"stim_{seed}.txt"
        stim.write_text("\n".join(commands) + "\n")
        print(f"output: seed {seed}, {stats}", flush=True)
        run = subprocess.run([str(work / "obj" / "output_tb"), f"+stim={stim}", f"+seed={seed}"],
                             cwd=work, capture_output=True, text=True)
        (work / f"sim_{seed}.txt").write_text(run.stdout + run.stderr)
        lines = [line for line in run.stdout.splitlines() if line.startswith("output_tb:")]
        errors = [line for line in lines if "ERROR" in line]
        for line in [line for line in lines if "ERROR" not in line][-3:]:
            print("  " + line)
        for line in errors[:5]:
            print("  " + line)
        if run.returncode != 0 or "output_tb: PASS" not in lines:
            failed += 1

    if failed:
        print(f"output: FAIL, {failed} of {args.seeds} streams")
        return 1
    print(f"output: PASS, {args.seeds} streams")
    return 0


if __name__ == "__main__":
    sys.exit(main())
