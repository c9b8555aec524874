#!/usr/bin/env python3
"""Throughput for each uniform factor"""

import argparse
import json
import math
import multiprocessing
import os
import random
import re
import subprocess
import sys
import time
import zlib
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
from model import gen_cases  # noqa: E402
from model.gen_cases import QUAD, TRIANGLE, patch_beats, quad_points, triangle_points, walk_counts  # noqa: E402

SWEEP = ROOT / "build" / "sweep"
CASES = SWEEP / "cases"
OBJ = SWEEP / "obj"
LOGS = SWEEP / "logs"
TABLE = ROOT / "doc" / "factor_figures.csv"
FACTORS = range(1, 65)
JOBS = 4
MIN_PHASE_VERTICES = 300
MIN_PATCHES = 4
BICUBIC_BUDGET = 8000
BICUBIC_GOAL = 224
TRIANGLE_GOAL = 128
COLUMNS = ["factor", "bicubic_cycles_per_vertex", "bicubic_lane_cycles_per_vertex", "triangle_cycles_per_vertex",
           "triangle_lane_cycles_per_vertex", "bicubic_vertices", "triangle_vertices", "patches_per_phase", "bench"]


def case_name(factor):
    return "factor_%02d" % factor


# Patch counts
def patches_for(factor):
    # Keep four patches per phase until the bicubic phase passes its vertex budget, so that the large factors,
    # where fill and drain are a small share anyway, do not dominate the run time
    _, _, quad_vertices, _ = walk_counts("quad", [factor] * 4, [factor, factor])
    _, _, triangle_vertices, _ = walk_counts("tri", [factor] * 3 + [0], [factor, 0])
    sustained = min(MIN_PATCHES, max(2, math.ceil(BICUBIC_BUDGET / quad_vertices)))
    return max(sustained, math.ceil(MIN_PHASE_VERTICES / triangle_vertices))


def sweep_beats(factor, patches):
    rng = random.Random(zlib.crc32(case_name(factor).encode()))
    beats = []
    for _ in range(patches):
        beats += patch_beats(QUAD, [factor] * 4, [factor] * 2, quad_points(rng), rng)
    for _ in range(patches):
        beats += patch_beats(TRIANGLE, [factor] * 3, [factor], triangle_points(rng), rng)
    return beats


def case_is_current(folder, beats):
    # A case is kept when its beats match and its last file was written
    if not (folder / "checks.txt").exists():
        return False
    with open(folder / "beats.hex") as handle:
        lines = [line.strip() for line in handle if not line.startswith("//")]
    return lines == ["%032x" % beat for beat in beats]


def make_case(factor):
    patches = patches_for(factor)
    beats = sweep_beats(factor, patches)
    folder = CASES / case_name(factor)
    if case_is_current(folder, beats):
        return factor, patches, "kept"
    gen_cases.CASES = str(CASES)
    gen_cases.write_case(case_name(factor), beats,
                         ["%d bicubic patches, then %d triangle patches, every factor %d." % (patches, patches,
                                                                                             factor)])
    return factor, patches, "written"


# Testbench build
def build_bench():
    design = json.loads((ROOT / "design.json").read_text())
    sources = design["files"] + sorted(str(p.relative_to(ROOT)) for p in (ROOT / "sim" / "models").glob("*.v"))
    sources += design["bench"]["files"]
    command = ["verilator", "--binary", "--timing", "-j", str(JOBS), "--timescale", design["bench"]["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--top-module",
               design["bench"]["top"], "--Mdir", str(OBJ), "-o", "bench", "-Itb", "-Irtl"] + sources
    log = SWEEP / "build.log"
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("testbench build failed, see %s" % log)
    return OBJ / "bench"


# Bench runs
def run_case(bench, factor):
    log = LOGS / ("%s.log" % case_name(factor))
    command = [str(bench), "+verilator+seed+1", "+test=workload", "+case_dir=%s" % CASES,
               "+cases=%s" % case_name(factor), "+max_cycles=5000000"]
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
    phases = {kind: (int(vertices), int(cycles))
              for vertices, kind, cycles in re.findall(r"^workload: (\d+) (bicubic|triangle) vertices in (\d+) cycles",
                                                      text, re.M)}
    passed = status == 0 and "BENCH PASS" in text and len(phases) == 2 and "fma_lanes" in figures
    failures = re.findall(r"^BENCH FAIL.*", text, re.M)
    return {"factor": factor, "passed": passed, "figures": figures, "phases": phases, "failures": failures,
            "seconds": time.time() - start, "log": log}


def ranges(numbers):
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in spans) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--factors", help="comma-separated factors; the table is written only for all 64")
    parser.add_argument("--jobs", type=int, default=JOBS)
    args = parser.parse_args()
    factors = [int(f) for f in args.factors.split(",")] if args.factors else list(FACTORS)
    jobs = max(1, min(args.jobs, JOBS))
    started = time.time()

    # Write the cases
    CASES.mkdir(parents=True, exist_ok=True)
    LOGS.mkdir(parents=True, exist_ok=True)
    print("writing %d cases in %s" % (len(factors), CASES.relative_to(ROOT)), flush=True)
    patches = {}
    with multiprocessing.Pool(jobs) as pool:
        for factor, count, state in pool.imap_unordered(make_case, sorted(factors, reverse=True)):
            patches[factor] = count
            print("  factor %2d: %d patches per phase, %s" % (factor, count, state), flush=True)
    print("cases ready after %.0f s" % (time.time() - started), flush=True)

    # Build the testbench once
    built = time.time()
    print("building the testbench in %s" % OBJ.relative_to(ROOT), flush=True)
    bench = build_bench()
    print("built in %.0f s" % (time.time() - built), flush=True)

    # Run the largest factors first, they take longest
    simulated = time.time()
    results = {}
    with ThreadPoolExecutor(jobs) as pool:
        runs = [pool.submit(run_case, bench, factor) for factor in sorted(factors, reverse=True)]
        for done in as_completed(runs):
            result = done.result()
            results[result["factor"]] = result
            figures = result["figures"]
            print("  factor %2d: %s in %5.1f s, bicubic %s, triangle %s cycles per vertex" % (
                result["factor"], "pass" if result["passed"] else "FAIL", result["seconds"],
                figures.get("bicubic_cycles_per_vertex", "-"), figures.get("triangle_cycles_per_vertex", "-")),
                flush=True)
    cpu_seconds = sum(result["seconds"] for result in results.values())
    print("runs took %.0f s (%.0f s of simulation on one core)" % (time.time() - simulated, cpu_seconds), flush=True)

    # Collect the rows
    rows = []
    lanes = set()
    for factor in sorted(factors):
        result = results[factor]
        figures = result["figures"]
        if "fma_lanes" in figures:
            lanes.add(int(figures["fma_lanes"]))
        row = {"factor": factor, "patches_per_phase": patches[factor], "bench": "pass" if result["passed"] else "fail"}
        for kind in ("bicubic", "triangle"):
            vertices, cycles = result["phases"].get(kind, (0, 0))
            row["%s_vertices" % kind] = vertices
            row["%s_cycles" % kind] = cycles
            row["%s_cycles_per_vertex" % kind] = figures.get("%s_cycles_per_vertex" % kind, "")
        rows.append(row)
    if len(lanes) != 1:
        sys.exit("the runs disagree on the lane count or give none: %s" % sorted(lanes))
    lane_count = lanes.pop()
    for row in rows:
        for kind in ("bicubic", "triangle"):
            vertices = row["%s_vertices" % kind]
            lane_cycles = lane_count * row["%s_cycles" % kind] / vertices if vertices else None
            row["%s_lane_cycles" % kind] = lane_cycles
            row["%s_lane_cycles_per_vertex" % kind] = "%.2f" % lane_cycles if vertices else ""

    # Write the table for a whole sweep
    if sorted(factors) == list(FACTORS):
        with open(TABLE, "w") as out:
            out.write("# generated by scripts/factor_sweep.py\n")
            out.write(",".join(COLUMNS) + "\n")
            for row in rows:
                out.write(",".join(str(row[column]) for column in COLUMNS) + "\n")
        print("wrote %s" % TABLE.relative_to(ROOT))

    # Summary
    print("%d FMA lanes" % lane_count)
    print("%6s %10s %10s %10s %10s %8s" % ("factor", "bicubic", "lane", "triangle", "lane", "patches"))
    for row in rows:
        print("%6d %10s %10s %10s %10s %8d" % (row["factor"], row["bicubic_cycles_per_vertex"],
                                               row["bicubic_lane_cycles_per_vertex"],
                                               row["triangle_cycles_per_vertex"],
                                               row["triangle_lane_cycles_per_vertex"], row["patches_per_phase"]))
    over_bicubic = [row["factor"] for row in rows
                    if row["bicubic_lane_cycles"] is not None and row["bicubic_lane_cycles"] > BICUBIC_GOAL]
    over_triangle = [row["factor"] for row in rows
                     if row["triangle_lane_cycles"] is not None and row["triangle_lane_cycles"] > TRIANGLE_GOAL]
    print("bicubic lane cycles per vertex above %d at factors: %s" % (BICUBIC_GOAL, ranges(over_bicubic)))
    print("triangle lane cycles per vertex above %d at factors: %s" % (TRIANGLE_GOAL, ranges(over_triangle)))
    failed = [result for result in results.values() if not result["passed"]]
    for result in sorted(failed, key=lambda item: item["factor"]):
        print("factor %d failed its bench checks (%s): %s" % (result["factor"], result["log"].relative_to(ROOT),
                                                            "; ".join(result["failures"][:3]) or "no verdict"))
    print("total %.0f s" % (time.time() - started))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
