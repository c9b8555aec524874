#!/usr/bin/env python3
"""Patched sources of the 1.0 GHz grade.

The grade's sources are release 1.1's (the frozen RTL with the shared-edge patch) with one more
patch of the grade's own, applied after the others to a copy. A speed grade changes no function,
so the grade's patch may change RTL files and, in the design file, only the list of RTL files and
the core clock's period. Anything else stops the step before the copy is made: a patch that names
another file, or a design file whose other keys differ once the patch is applied.
"""

import argparse
import copy
import importlib.util
import json
import re
import shutil
import sys
import tempfile
from pathlib import Path

ECO_SOURCES = Path(__file__).resolve().parent.parent / "eco" / "sources.py"
spec = importlib.util.spec_from_file_location("eco_sources", ECO_SOURCES)
eco_sources = importlib.util.module_from_spec(spec)
spec.loader.exec_module(eco_sources)

# what the grade's patch may touch
RTL_FOLDER = "rtl"
RTL_SUFFIXES = (".sv", ".v", ".svh", ".vh")
DESIGN_FILE = "design.json"
CORE_CLOCK = "core_clk"
# keys of the core clock's entry that hold its period
PERIOD_KEYS = ("period_ns", "target_ns")

HEADER = re.compile(r"^(?:---|\+\+\+) (\S+)")


def say(text):
    print(f"grade_sources: {text}", flush=True)


def fail(text):
    sys.exit(f"grade_sources: FAIL, {text}")


def patched_paths(patch):
    """Every path that a unified diff names, without its a/ or b/ prefix."""
    paths = set()
    lines = patch.read_text().splitlines()
    for line in lines:
        match = HEADER.match(line)
        if not match:
            continue
        name = match.group(1)
        if name == "/dev/null":
            continue
        if name.startswith(("a/", "b/")):
            name = name[2:]
        paths.add(name)
    if not paths:
        fail(f"{patch} names no file")
    return sorted(paths)


def check_paths(patch):
    """The grade's patch names only RTL files and the design file."""
    bad = []
    for name in patched_paths(patch):
        parts = Path(name).parts
        if name == DESIGN_FILE:
            continue
        if len(parts) >= 2 and parts[0] == RTL_FOLDER and name.endswith(RTL_SUFFIXES) and ".." not in parts:
            continue
        bad.append(name)
    if bad:
        fail(f"{patch} touches {' '.join(bad)}; a grade's patch may change only RTL files under {RTL_FOLDER}/ "
             f"and, in {DESIGN_FILE}, the list of RTL files and the core clock's period")
    say(f"{patch} names only RTL files and the design file")


def without_allowed(design):
    """The design file with the keys that the grade may change taken out."""
    rest = copy.deepcopy(design)
    rest.pop("files", None)
    for clock in rest.get("clocks") or []:
        if clock.get("port") == CORE_CLOCK:
            for key in PERIOD_KEYS:
                clock.pop(key, None)
    return rest


def check_design(before, after):
    """Only the RTL list and the core clock's period differ; every listed RTL file is an RTL file."""
    if without_allowed(before) != without_allowed(after):
        changed = sorted(key for key in set(before) | set(after)
                         if without_allowed(before).get(key) != without_allowed(after).get(key))
        fail(f"the grade's patch changes {DESIGN_FILE} beyond its RTL list and the core clock's period: "
             f"{' '.join(changed)}")
    for name in after["files"]:
        parts = Path(name).parts
        if not (parts and parts[0] == RTL_FOLDER and name.endswith(RTL_SUFFIXES)):
            fail(f"the grade's {DESIGN_FILE} lists {name}, which is not an RTL file")
    old = {clock["port"]: clock for clock in before["clocks"]}
    new = {clock["port"]: clock for clock in after["clocks"]}
    say(f"core clock period {old[CORE_CLOCK]['period_ns']} -> {new[CORE_CLOCK]['period_ns']} ns; "
        f"RTL files {len(before['files'])} -> {len(after['files'])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--grade", required=True, help="the grade's own patch, applied last")
    parser.add_argument("patches", nargs="+", help="the patches of the release that the grade starts from")
    args = parser.parse_args()
    grade = Path(args.grade)

    # the patch's files first, then its effect on the design file, in a scratch copy
    check_paths(grade)
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)
        for name in eco_sources.COPIED:
            source = Path(name)
            if source.is_dir():
                shutil.copytree(source, scratch / name, ignore=shutil.ignore_patterns("__pycache__", "*.pyc",
                                                                                   "obj_dir"))
            else:
                shutil.copy2(source, scratch / name)
        for patch in map(Path, args.patches):
            eco_sources.apply(patch, scratch)
        before = json.loads((scratch / DESIGN_FILE).read_text())
        eco_sources.apply(grade, scratch)
        after = json.loads((scratch / DESIGN_FILE).read_text())
        check_design(before, after)

    # then the copy itself, by the release's own sources step with the grade's patch last
    sys.argv = [str(ECO_SOURCES), "--out", args.out, *args.patches, str(grade)]
    eco_sources.main()


if __name__ == "__main__":
    main()
