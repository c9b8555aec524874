#!/usr/bin/env python3
"""Seven-layer LEF check"""

import argparse
import re
import sys

BLOCK_START = re.compile(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)")
SECTION_START = re.compile(r"^\s*(PROPERTYDEFINITIONS|UNITS)\s*$")
LAYER_REF = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def blocks(lines):
    """Map each line index to (kind, name) of its top-level block, or None."""
    owner = [None] * len(lines)
    found = []
    i = 0
    while i < len(lines):
        section = SECTION_START.match(lines[i])
        block = BLOCK_START.match(lines[i])
        if not (section or block):
            i += 1
            continue
        kind, name = ("text", section.group(1)) if section else block.groups()
        end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
        j = i
        while j < len(lines) and not end.match(lines[j]):
            j += 1
        body = lines[i:j + 1]
        layers = {m.group(1) for m in map(LAYER_REF.match, body[1:]) if m}
        for k in range(i, min(j + 1, len(lines))):
            owner[k] = (kind, name)
        found.append((kind, name, layers))
        i = j + 1
    return owner, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("original")
    parser.add_argument("derived")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--also", nargs="*", default=[], help="derived Tcl files that must not name a removed layer")
    args = parser.parse_args()

    original = open(args.original).read().splitlines()
    derived = open(args.derived).read().splitlines()
    faults = []

    # find layers above the top layer
    original_owner, original_blocks = blocks(original)
    stack = [name for kind, name, _ in original_blocks if kind == "LAYER"]
    above = set(stack[stack.index(args.top_layer) + 1:])
    print(f"check_tech7: layers above {args.top_layer} in the kit: {' '.join(sorted(above))}")

    # check the derived stack
    _, derived_blocks = blocks(derived)
    derived_stack = [name for kind, name, _ in derived_blocks if kind == "LAYER"]
    if derived_stack != stack[:stack.index(args.top_layer) + 1]:
        faults.append(f"layer stack differs: {' '.join(derived_stack)}")
    for kind, name, layers in derived_blocks:
        if kind in ("VIA", "VIARULE") and layers & above:
            faults.append(f"{kind} {name} still uses {' '.join(sorted(layers & above))}")

    # match derived lines in order; what is left must be removed blocks or blank
    position = 0
    kept = [False] * len(original)
    for line_number, line in enumerate(derived, 1):
        while position < len(original) and original[position] != line:
            position += 1
        if position == len(original):
            faults.append(f"line {line_number} of the derived LEF is not in the kit's: {line.strip()!r}")
            break
        kept[position] = True
        position += 1
    for index, line in enumerate(original):
        if kept[index] or not line.strip():
            continue
        owner = original_owner[index]
        removable = False
        if owner and owner[0] == "LAYER":
            removable = owner[1] in above
        elif owner and owner[0] in ("VIA", "VIARULE"):
            layers = next(b[2] for b in original_blocks if (b[0], b[1]) == owner)
            removable = bool(layers & above)
        if not removable:
            faults.append(f"line {index + 1} of the kit's LEF was dropped: {line.strip()!r}")

    # check the derived Tcl files
    for path in args.also:
        for line_number, line in enumerate(open(path), 1):
            words = set(re.findall(r"[A-Za-z0-9_]+", line.split("#")[0]))
            if words & above:
                faults.append(f"{path}:{line_number} names {' '.join(sorted(words & above))}")

    removed = len(original) - sum(kept)
    print(f"check_tech7: {len(derived)} lines kept, {removed} removed")
    for fault in faults[:20]:
        print(f"check_tech7: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("check_tech7: PASS")


if __name__ == "__main__":
    main()
