#!/usr/bin/env python3
"""Build the vertex cache testbench, run it on random lookup streams and compare with the reference."""

import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE))

from cache_ref import AGE_LIMIT, CacheRef, set_of  # noqa: E402


class Stream:
    """Random lookups, with the responses and miss records the reference expects."""

    def __init__(self, seed, count, age_limit):
        self.rng = random.Random(seed)
        self.age_limit = age_limit
        self.commands = []
        self.responses = []
        self.misses = []
        self.resets = []
        self.stats = {"hits": 0, "misses": 0, "hit_age_118_124": 0, "aged_out_125_132": 0,
                      "stale_key_lookups": 0, "patches": 0}
        self.build(count)

    def new_mode(self):
        rng = self.rng
        hold = rng.choice([0, 0, 0, 150, 400, 900])
        ready = rng.choice([100, 100, 80, 40, 10])
        gap = rng.choice([0, 0, 1, 3, 6])
        advance = rng.choice([100, 60, 30, 5])
        self.commands.append(f"1 {hold} {ready} {gap} {advance}")

    def fresh_index(self, used, old_indices):
        rng = self.rng
        while True:
            pick = rng.random()
            if old_indices and pick < 0.2:
                index = rng.choice(old_indices)
            elif pick < 0.6:
                self.counter = (self.counter + 1) & 0x3FFF
                index = self.counter
            else:
                index = rng.randrange(1 << 14)
            if index not in used:
                return index

    def build(self, count):
        rng = self.rng
        ref = CacheRef(self.age_limit)
        self.counter = rng.randrange(1 << 14)
        slot_history = {}
        lookups = 0
        next_mode = 0
        reset_points = sorted(rng.sample(range(count // 4, count), 2)) if count > 1000 else []

        while lookups < count:
            # Start a patch, sometimes on a slot used before
            if rng.random() < 0.5 and slot_history:
                slot = rng.choice(list(slot_history))
            else:
                slot = rng.randrange(64)
            old_indices = list(slot_history.get(slot, []))
            length = rng.choice([1, 2, 4, 30, 200, 600, 1500])
            used = set()
            alloc_order = []
            first_seq = ref.newest + 1
            start = True
            self.stats["patches"] += 1

            for _ in range(length):
                if lookups >= count:
                    break
                if lookups >= next_mode:
                    self.new_mode()
                    next_mode = lookups + rng.randrange(200, 900)
                if reset_points and lookups >= reset_points[0]:
                    reset_points.pop(0)
                    self.commands.append("2")
                    self.resets.append(len(self.responses))
                    ref = CacheRef(self.age_limit)
                    first_seq = 0
                    alloc_order = []
                    used = set()
                    start = True

                # Pick a new point, one about 124 misses back, a recent one or any earlier one
                pick = rng.random()
                index = None
                if not start and alloc_order:
                    if pick < 0.45:
                        target = ref.newest - rng.randint(110, 134)
                        if target >= first_seq:
                            index = alloc_order[target - first_seq]
                    elif pick < 0.65:
                        target = ref.newest - rng.randint(0, 20)
                        if target >= first_seq:
                            index = alloc_order[target - first_seq]
                    elif pick < 0.72:
                        index = rng.choice(alloc_order)
                if index is None:
                    index = self.fresh_index(used, old_indices)
                used.add(index)

                # Note what the lookup exercises
                key = (slot << 14) | index
                for entry in ref.sets[set_of(index)]:
                    if entry.key != key:
                        continue
                    age = ref.newest - entry.seq
                    if entry.valid and not start and age <= ref.age_limit:
                        if age >= 118:
                            self.stats["hit_age_118_124"] += 1
                    elif entry.valid and not start and age <= 132:
                        self.stats["aged_out_125_132"] += 1
                    else:
                        self.stats["stale_key_lookups"] += 1

                u = rng.randrange(1 << 16)
                v = rng.randrange(1 << 16)
                hit, seq, _ = ref.lookup(start, slot, index)
                self.commands.append(f"0 {int(start)} {slot} {index} {u} {v}")
                self.responses.append((seq % 256, int(hit)))
                if hit:
                    self.stats["hits"] += 1
                else:
                    self.stats["misses"] += 1
                    self.misses.append((seq % 256, u, v, int(start)))
                    alloc_order.append(index)
                lookups += 1
                start = False

            slot_history.setdefault(slot, set()).update(used)


def compare(stream, log_path):
    responses = []
    misses = []
    resets = []
    for line in Path(log_path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "R":
            responses.append((int(fields[1]), int(fields[2])))
        elif fields[0] == "M":
            misses.append(tuple(int(f) for f in fields[1:5]))
        elif fields[0] == "X":
            resets.append(len(responses))

    problems = []
    if resets != stream.resets:
        problems.append(f"resets after responses {resets}, expected {stream.resets}")
    for i, (got, want) in enumerate(zip(responses, stream.responses)):
        if got != want:
            problems.append(f"lookup {i}: seq {got[0]} hit {got[1]}, expected seq {want[0]} hit {want[1]}")
            break
    if len(responses) != len(stream.responses):
        problems.append(f"{len(responses)} responses, expected {len(stream.responses)}")
    for i, (got, want) in enumerate(zip(misses, stream.misses)):
        if got != want:
            problems.append(f"miss {i}: {got}, expected {want}")
            break
    if len(misses) != len(stream.misses):
        problems.append(f"{len(misses)} miss records, expected {len(stream.misses)}")
    return problems


def check_model(stream):
    """Run the block reference model on the same stream, where it is present."""
    try:
        sys.path.insert(0, str(ROOT / "model"))
        from cache import VertexCache
    except ImportError:
        return None
    model = VertexCache()
    resets = set(stream.resets)
    lookups = [c for c in stream.commands if c.startswith("0 ")]
    for i, command in enumerate(lookups):
        if i in resets:
            model = VertexCache()
        _, start, slot, index, _, _ = (int(f) for f in command.split())
        if start:
            model.start_patch()
        hit, seq = model.lookup(slot, index)
        if (seq % 256, int(hit)) != stream.responses[i]:
            return f"model/cache.py differs at lookup {i}"
    return f"model/cache.py agrees on all {len(lookups)} lookups"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=4, help="number of random streams")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--lookups", type=int, default=30000)
    parser.add_argument("--age-limit", type=int, default=AGE_LIMIT,
                        help="age limit of the reference (a wrong value must fail)")
    parser.add_argument("--files", default="tests/unit/cache/files.f", help="source list, from the top folder")
    parser.add_argument("--build", default=os.environ.get("CACHE_BUILD", str(ROOT / "build" / "unit_cache")))
    args = parser.parse_args()

    work = Path(args.build).resolve()
    work.mkdir(parents=True, exist_ok=True)

    print(f"cache: building in {work}", flush=True)
    build = subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wall", "-Wno-fatal",
                            "-Wno-DECLFILENAME", "-Wno-INITIALDLY", "-Wno-PROCASSINIT",
                            "--top-module", "cache_tb", "-Mdir", str(work / "obj"), "-o", "cache_tb",
                            "-f", args.files],
                           cwd=ROOT, capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stderr)
        print("cache: FAIL, the testbench did not build")
        return 1
    warnings = [line for line in build.stderr.splitlines() if line.startswith("%Warning")]
    print(f"cache: built with {len(warnings)} warnings (build.log)", flush=True)

    failed = 0
    for seed in range(args.first_seed, args.first_seed + args.seeds):
        stream = Stream(seed, args.lookups, args.age_limit)
        stim = work / f"stim_{seed}.txt"
        log = work / f"log_{seed}.txt"
        stim.write_text("\n".join(stream.commands) + "\n")
        print(f"cache: seed {seed}, {args.lookups} lookups, {stream.stats}", flush=True)
        run = subprocess.run([str(work / "obj" / "cache_tb"), f"+stim={stim}", f"+log={log}",
                              f"+seed={seed}"], cwd=work, capture_output=True, text=True)
        (work / f"sim_{seed}.txt").write_text(run.stdout + run.stderr)
        sim_lines = [line for line in run.stdout.splitlines() if line.startswith("cache_tb:")]
        for line in sim_lines[-3:]:
            print("  " + line)
        problems = []
        if run.returncode != 0 or not any(line == "cache_tb: PASS" for line in sim_lines):
            problems.append("testbench did not pass")
            problems += [line for line in sim_lines if "ERROR" in line][:5]
        problems += compare(stream, log)
        note = check_model(stream)
        if note:
            print(f"  {note}")
            if "differs" in note:
                problems.append(note)
        if problems:
            failed += 1
            for problem in problems:
                print(f"  FAIL {problem}")
        else:
            print(f"  seed {seed} matches the reference")

    if failed:
        print(f"cache: FAIL, {failed} of {args.seeds} streams")
        return 1
    print(f"cache: PASS, {args.seeds} streams")
    return 0


if __name__ == "__main__":
    sys.exit(main())
