#!/usr/bin/env python3
"""Patched sources of the ECO"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

# what a patch may change, copied from the project's root
COPIED = ["rtl", "model", "tb", "tests", "sim", "design.json"]
# design.json keys that hold paths
PATH_KEYS = ["files", "inc", "spec", "model"]
BENCH_PATH_KEYS = ["files", "inc", "data"]
# the testbench reads its cases from here unless +case_dir names another folder
CASE_FOLDER = "tests/cases"
# writes every case of the testbench from the reference model, into the copy's own case folder
CASE_GENERATOR = "model/gen_cases.py"


def say(text):
    print(f"eco_sources: {text}", flush=True)


def moved(path, out):
    """Path of a copied file as seen from the project's root."""
    if path is None:
        return None
    first = Path(path).parts[0]
    return str(out / path) if first in COPIED else path


def apply(patch, out):
    """Apply a patch with no fuzz, and fail on any rejected hunk."""
    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out),
               "-i", str(patch.resolve())]
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        say(f"  {line}")
    rejects = sorted(out.rglob("*.rej"))
    if result.returncode != 0 or rejects:
        for line in result.stderr.splitlines():
            say(f"  {line}")
        sys.exit(f"eco_sources: FAIL, {patch} does not apply cleanly (exit {result.returncode}, "
                 f"{len(rejects)} rejected files)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("patches", nargs="*", help="patches for patch -p1, applied in order")
    args = parser.parse_args()
    out = Path(args.out)

    # copy
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name, ignore=shutil.ignore_patterns("__pycache__", "*.pyc", "obj_dir"))
        else:
            shutil.copy2(source, out / name)
    say(f"copied {' '.join(COPIED)} to {out}")

    # patch
    if not args.patches:
        sys.exit("eco_sources: FAIL, no patch given")
    for patch in map(Path, args.patches):
        say(f"applying {patch}")
        apply(patch, out)

    # The cases are the model's output, so a patch carries the model and its generator but not the
    # cases. They are written again from the patched model; on the 1.0 sources this gives the
    # committed cases unchanged.
    generator = out / CASE_GENERATOR
    if generator.exists():
        say(f"writing the cases with {generator}")
        result = subprocess.run([sys.executable, str(generator)], capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout[-2000:], result.stderr[-2000:])
            sys.exit(f"eco_sources: FAIL, {generator} exited {result.returncode}")
        say(f"  {len(result.stdout.splitlines())} lines from the generator, cases in {out / CASE_FOLDER}")

    # Point the design's paths into the copy, so that a run from the project's root reads the
    # patched RTL and testbench. The testbench gets the patched cases through +case_dir, since it
    # opens them by a path of its own.
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())
    for key in PATH_KEYS:
        value = design.get(key)
        design[key] = [moved(item, out) for item in value] if isinstance(value, list) else moved(value, out)
    bench = design.get("bench")
    if bench:
        for key in BENCH_PATH_KEYS:
            if bench.get(key) is not None:
                bench[key] = [moved(item, out) for item in bench[key]]
        bench["plusargs"] = [f"{line} +case_dir={out / CASE_FOLDER}" if "+case_dir=" not in line else line
                             for line in bench["plusargs"]]
    missing = [name for name in design["files"] + (bench or {}).get("files", []) if not Path(name).exists()]
    if missing:
        sys.exit(f"eco_sources: FAIL, design.json names missing files: {' '.join(missing)}")
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    say(f"wrote {design_path} with {len(design['files'])} RTL files")


if __name__ == "__main__":
    main()
