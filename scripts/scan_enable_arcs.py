#!/usr/bin/env python3
# Scan-enable case, arcs and slack compared

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser(description="Compare the timing sessions with scan_en held at 0 and free.")
parser.add_argument("--report", required=True, help="folder of the sessions, one subfolder per corner")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--port", default="scan_en")
parser.add_argument("--tolerance", type=float, default=0.05, help="least change counted, ps")
parser.add_argument("--out", required=True)
parser.add_argument("--label", default="")
args = parser.parse_args()


def family(master):
    """Cell type without drive strength and threshold, SDFHx1_ASAP7_75t_R giving SDFH."""
    match = re.match(r"([A-Za-z0-9]+?)x\d", master)
    return match.group(1) if match else master.split("_")[0]


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def read_pins(path):
    pins = {}
    with open(path) as table:
        for line in table:
            words = (line.rstrip("\n").split("\t") + [""] * 5)[:6]
            pins[words[0]] = tuple(number(word) for word in words[1:])
    return pins


def changed(a, b):
    if a is None or b is None:
        return (a is None) != (b is None)
    return abs(a - b) > args.tolerance


lines = [f"# {args.label}" if args.label else "#", ""]


def say(text=""):
    print(text)
    lines.append(text)


for corner in args.corners:
    folder = os.path.join(args.report, corner)
    if not os.path.isdir(folder):
        sys.exit(f"scan_enable_arcs: FAIL no session of {corner} in {args.report}")
    masters = {}
    with open(os.path.join(folder, "cells.tsv")) as table:
        for line in table:
            name, master = line.split()
            masters[name] = master

    def master_of(pin):
        instance = pin.rsplit("/", 1)[0]
        return masters.get(instance.replace("\\", ""), "port")

    # disabled edges that only the held session has
    with open(os.path.join(folder, "disabled_held.txt")) as text:
        held = [line.rstrip("\n") for line in text if line.strip()]
    with open(os.path.join(folder, "disabled_free.txt")) as text:
        free = {line.rstrip("\n") for line in text if line.strip()}
    by_arc = Counter()
    instances = defaultdict(set)
    wires = 0
    for line in held:
        if line in free:
            continue
        words = line.split()
        if "/" in words[0] and "/" in words[1] or words[0] == args.port:
            wires += 1
            continue
        kind = "condition" if words[3] == "when:" else "constant"
        cell = family(masters.get(words[0].replace("\\", ""), "?"))
        by_arc[(cell, f"{words[1]} to {words[2]}", kind)] += 1
        instances[cell].add(words[0])

    say(f"{corner}: arcs disabled with {args.port} held and enabled with it free")
    say(f"  {'cell type':<8} {'arc':<14} {'reason':<10} {'arc lines':>9}")
    for (cell, arc, kind), count in sorted(by_arc.items(), key=lambda item: (-item[1], item[0])):
        say(f"  {cell:<8} {arc:<14} {kind:<10} {count:>9}")
    say(f"  net edges of the enable's tree: {wires}")
    say("  instances: " + ", ".join(f"{cell} {len(names)}" for cell, names in
                                    sorted(instances.items(), key=lambda item: -len(item[1]))))

    # pins whose timing moves when the enable is freed, its own paths taken out
    pins_held = read_pins(os.path.join(folder, "pins_held.tsv"))
    pins_free = read_pins(os.path.join(folder, "pins_free_no_port.tsv"))
    if set(pins_held) != set(pins_free):
        sys.exit(f"scan_enable_arcs: FAIL the two sessions of {corner} list different pins")
    # the enable's own tree: buffers and inverters that carry only the constant, and the SE pins
    tree = set(instances.get("BUF", set())) | set(instances.get("INV", set()))
    tree_moved = 0
    timed_free_only = Counter()
    moved = Counter()
    slack_moved = Counter()
    largest = []
    for name, values in pins_held.items():
        other = pins_free[name]
        cell = family(master_of(name))
        instance = name.rsplit("/", 1)[0]
        if name.endswith("/SE") or instance in tree:
            if any(changed(values[index], other[index]) for index in range(4)):
                tree_moved += 1
            continue
        if all(value is None for value in values[:2]) and any(value is not None for value in other[:2]):
            timed_free_only[cell] += 1
            continue
        if any(changed(values[index], other[index]) for index in range(4)):
            moved[cell] += 1
            delta = max((other[index] or 0) - (values[index] or 0) for index in range(2))
            if abs(min((other[index] or 0) - (values[index] or 0) for index in range(2))) > abs(delta):
                delta = min((other[index] or 0) - (values[index] or 0) for index in range(2))
            largest.append((abs(delta), name, delta))
        if changed(values[4], other[4]):
            slack_moved[(cell, name.rsplit("/", 1)[-1])] += 1
    # Gates where the change starts: an output moves while every input keeps its arrival and slew.
    outputs = {"Y", "SN", "CON", "QN", "Q", "GCLK"}
    by_instance = defaultdict(lambda: [False, False])
    for name, values in pins_held.items():
        if "/" not in name:
            continue
        instance, pin = name.rsplit("/", 1)
        if name.endswith("/SE") or instance in tree:
            continue
        if any(changed(values[index], pins_free[name][index]) for index in range(4)):
            by_instance[instance][0 if pin in outputs else 1] = True
    origins = Counter(family(master_of(instance + "/")) for instance, (output, inputs) in by_instance.items()
                      if output and not inputs)
    say(f"  gates whose output moves with every input unchanged: {sum(origins.values())}"
        + (" (" + ", ".join(f"{cell} {count}" for cell, count in origins.most_common()) + ")" if origins else ""))
    say(f"  pins of the enable's tree and SE pins whose timing moves: {tree_moved}")
    say(f"  other pins timed only with the enable free: {sum(timed_free_only.values())} "
        + "(" + ", ".join(f"{cell} {count}" for cell, count in timed_free_only.most_common(6)) + ")")
    say(f"  other pins whose arrival or slew moves by more than {args.tolerance} ps: {sum(moved.values())}"
        + (" (" + ", ".join(f"{cell} {count}" for cell, count in moved.most_common(6)) + ")" if moved else ""))
    for _, name, delta in sorted(largest, reverse=True)[:5]:
        say(f"    {name}: arrival {delta:+.2f} ps")
    ends = []
    for name, values in pins_held.items():
        other = pins_free[name]
        if not name.endswith("/D") or not family(master_of(name)).startswith(("SDF", "DFF", "DHL", "DLL")):
            continue
        if changed(values[4], other[4]) and values[4] is not None and other[4] is not None:
            ends.append((values[4], other[4], name))
    if ends:
        worst = min(ends)
        largest_end = max(ends, key=lambda end: abs(end[1] - end[0]))
        say(f"  register D pins whose slack moves: {len(ends)}, the least slack among them {worst[0]:.1f} ps held "
            f"and {worst[1]:.1f} ps free ({worst[2]}), the largest change {largest_end[1] - largest_end[0]:+.1f} ps "
            f"({largest_end[2]})")
    say(f"  pins whose slack moves: {sum(slack_moved.values())}"
        + (" (" + ", ".join(f"{cell}/{pin} {count}" for (cell, pin), count in slack_moved.most_common(8)) + ")"
           if slack_moved else ""))

    # worst slack of each session
    for state in ("held", "free", "free_no_port"):
        with open(os.path.join(folder, f"summary_{state}.txt")) as text:
            say(f"  {state:<13} {text.read().strip()}")
    say()

with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"scan_enable_arcs: wrote {args.out}")
