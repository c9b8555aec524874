#!/usr/bin/env python3
"""Changed cones of the ECO"""

import argparse
import hashlib
import sys
import time
from pathlib import Path

from netlist import Netlist, SYMMETRIC, base_name, function_of, lef_pins

# pins that the layout flow rewires, and ports that it drives itself
SCAN_PINS = {"SE", "SI"}
SKIPPED_PORTS = ("scan_out",)
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


def say(text):
    print(f"eco_changes: {text}", flush=True)


class Shapes:
    """Structural digest of each net: leaves by name, gates by function, buffers passed through.

    Two nets with equal digests compute the same function of the same leaves, so a point whose
    digest is unchanged keeps its function. Unequal digests may still be equal functions.
    """

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        """Name of the leaf that drives a net, or None for a gate."""
        netlist = self.netlist
        if net.startswith("1'b"):
            return ("constant", net[-1])
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        cell, pin = driver
        if cell == "PORT":
            return ("port", pin)
        kind = netlist.kind(cell)
        if kind == "register":
            return ("register", base_name(cell), pin)
        if kind == "macro":
            return ("macro", cell, pin)
        if kind == "clock_gate":
            return ("clock_gate", cell)
        if kind == "tie":
            return ("constant", "1" if "HI" in netlist.cells[cell][0] else "0")
        return None

    def digest(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = hashlib.blake2b(repr(leaf).encode(), digest_size=12).digest()
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            inputs = self.netlist.inputs_of(cell)
            waiting = [source for source in inputs.values() if source not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            if self.netlist.kind(cell) == "buffer":
                self.memo[current] = self.memo[next(iter(inputs.values()))]
                continue
            function = function_of(self.netlist.cells[cell][0])
            parts = [(name, self.memo[source]) for name, source in sorted(inputs.items())]
            if SYMMETRIC.match(function):
                parts = sorted(digest for _, digest in parts)
            self.memo[current] = hashlib.blake2b(repr((function, pin, parts)).encode(), digest_size=12).digest()
        return self.memo[net]


def clock_source(netlist, net):
    """Port or clock gate that a clock net comes from, through buffers and inverters."""
    inverted = False
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net, inverted)
        cell, pin = driver
        if cell == "PORT":
            return ("port", pin, inverted)
        kind = netlist.kind(cell)
        if kind == "clock_gate":
            return ("clock_gate", cell, inverted)
        if kind not in ("buffer", "gate") or len(netlist.inputs_of(cell)) != 1:
            return ("logic", cell, inverted)
        if kind == "gate":
            inverted = not inverted
        net = next(iter(netlist.inputs_of(cell).values()))
    return ("deep", net, inverted)


def points(netlist):
    """Every compare point: {key: (net, kind)}. Register outputs, ports and macro outputs are the leaves."""
    found = {}
    for name in netlist.cells:
        kind = netlist.kind(name)
        if kind == "register":
            for pin, net in netlist.inputs_of(name).items():
                if pin in CLOCK_PINS:
                    found[("clock", base_name(name))] = (net, "clock")
                elif pin not in SCAN_PINS:
                    found[("register", base_name(name), pin)] = (net, "data")
        elif kind in ("clock_gate", "macro"):
            for pin, net in netlist.inputs_of(name).items():
                found[(kind, name, pin)] = (net, "clock" if pin in CLOCK_PINS else "data")
    for port in netlist.outputs:
        if not port.startswith(SKIPPED_PORTS):
            found[("port", port)] = (port, "data")
    return found


def cone(netlist, nets):
    """Gates, buffers and ties behind the nets, up to the leaves."""
    cells, seen, stack = set(), set(), list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PORT":
            continue
        cell = driver[0]
        kind = netlist.kind(cell)
        if kind in ("gate", "buffer", "tie"):
            cells.add(cell)
            stack.extend(netlist.inputs_of(cell).values())
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells and macros")
    parser.add_argument("--differ", help="the points that the equivalence checker found to differ, all others "
                                         "proved equal; without it every point of another structure is changed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    pins, blocks = lef_pins(args.lef)
    old = Netlist(args.old, pins, blocks)
    new = Netlist(args.new, pins, blocks)
    say(f"read {old.path} ({len(old.cells)} cells) and {new.path} ({len(new.cells)} cells)")

    # registers by name
    old_registers, new_registers = old.registers(), new.registers()
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    say(f"registers: {len(old_registers)} before, {len(new_registers)} after, {len(added)} new, {len(removed)} removed")
    for kind in ("clock_gate", "macro"):
        before = {name for name in old.cells if old.kind(name) == kind}
        after = {name for name in new.cells if new.kind(name) == kind}
        if before != after:
            sys.exit(f"eco_changes: FAIL, {kind} instances differ: {sorted(before ^ after)[:10]}")

    # compare every point present in both
    old_points, new_points = points(old), points(new)
    old_shapes, new_shapes = Shapes(old), Shapes(new)
    changed, clocks = [], []
    for key, (net, kind) in sorted(new_points.items()):
        if key not in old_points:
            continue
        if kind == "clock":
            if clock_source(old, old_points[key][0]) != clock_source(new, net):
                clocks.append(key)
        elif old_shapes.digest(old_points[key][0]) != new_shapes.digest(net):
            changed.append(key)
    gone = sorted(set(old_points) - set(new_points), key=str)
    unmatched = [key for key in gone if key[0] not in ("register", "clock") or key[1] not in removed]
    if unmatched:
        sys.exit(f"eco_changes: FAIL, points of the old netlist missing from the new one: {unmatched[:10]}")
    for key in clocks:
        if key[0] != "clock":
            sys.exit(f"eco_changes: FAIL, the clock of {key[1]} pin {key[2]} changed, which the ECO does not rewire")
    say(f"{len(new_points)} points, {len(changed)} with another structure, {len(clocks)} registers on another clock")

    # Structure can differ where the function does not. Where the equivalence checker has proved
    # every other point equal, only the points that it found to differ stay changed.
    if args.differ:
        differ = {line.strip() for line in Path(args.differ).read_text().splitlines() if line.strip()}
        # The checker compares a clock gate's enable and test pins as one point.
        gates = {key[1] for key in changed if key[0] == "clock_gate"}
        unknown = {text for text in differ - {point_text(key) for key in changed}
                   if not (text.startswith("clock_gate ") and text.split()[1] in gates)}
        if unknown:
            sys.exit(f"eco_changes: FAIL, the checker found differences in points of equal structure: "
                     f"{sorted(unknown)[:5]}")
        kept = [key for key in changed if point_text(key) in differ]
        say(f"{len(changed) - len(kept)} of them proved equal, {len(kept)} changed")
        changed = kept

    # new registers need their own points
    for base in added:
        name = new_registers[base]
        for pin, net in new.inputs_of(name).items():
            if pin not in CLOCK_PINS and pin not in SCAN_PINS:
                changed.append(("register", base, pin))

    write_edits(out / "edits.tsv", new, new_points, changed, clocks, added, removed, new_registers)
    with open(out / "changed.txt", "w") as handle:
        for key in changed:
            handle.write(point_text(key) + "\n")
    with open(out / "summary.txt", "w") as handle:
        handle.write(f"points            {len(new_points)}\n")
        handle.write(f"changed points    {len(changed)}\n")
        handle.write(f"new clocks        {len(clocks)}\n")
        handle.write(f"new registers     {len(added)}\n")
        handle.write(f"removed registers {len(removed)}\n")
    say(f"wrote {out / 'edits.tsv'} in {time.time() - started:.0f} s")


def point_text(key):
    return " ".join(key)


def write_edits(path, new, new_points, changed, clocks, added, removed, new_registers):
    """Edit list for the cones stage: cells and nets to make, leaves to join, points to rewire."""
    roots = [new_points[key][0] for key in changed]
    cells = cone(new, roots)
    shapes = Shapes(new)
    nets = {}
    for cell in cells:
        for net in new.cells[cell][1].values():
            nets.setdefault(net, None)
    for net in roots:
        nets.setdefault(net, None)
    for base in added:
        for pin, net in new.cells[new_registers[base]][1].items():
            if pin not in CLOCK_PINS and new.pins[new.cells[new_registers[base]][0]][pin] == "OUTPUT":
                nets.setdefault(net, None)
    lines = []
    for net in sorted(nets):
        leaf = shapes.leaf(net)
        driver = new.driver.get(net)
        if leaf is None or leaf[0] == "constant" and driver and driver[0] in cells:
            lines.append(f"net\t{net}\tnew")
        elif leaf[0] == "register" and leaf[1] in added:
            lines.append(f"net\t{net}\tnew")
        elif leaf[0] == "constant":
            raise ValueError(f"constant {net} with no tie cell")
        else:
            lines.append("\t".join(["net", net] + list(leaf)))
    for cell in sorted(cells):
        master, pin_nets = new.cells[cell]
        lines.append(f"cell\t{cell}\t{master}")
        for pin, net in sorted(pin_nets.items()):
            lines.append(f"pin\t{cell}\t{pin}\t{net}")
    for base in added:
        name = new_registers[base]
        master, pin_nets = new.cells[name]
        source = clock_source(new, pin_nets["CLK"])
        lines.append(f"register\t{name}\t{master}\t{source[0]}\t{source[1]}")
        for pin, net in sorted(pin_nets.items()):
            if new.pins[master][pin] == "OUTPUT":
                lines.append(f"pin\t{name}\t{pin}\t{net}")
    for key in changed:
        lines.append("\t".join(["point", *key, new_points[key][0]]))
    for key in clocks:
        source = clock_source(new, new_points[key][0])
        lines.append(f"clock\t{key[1]}\t{source[0]}\t{source[1]}")
    for base in removed:
        lines.append(f"remove\t{base}")
    path.write_text("\n".join(lines) + "\n")
    say(f"{len(cells)} cells and {len(nets)} nets to copy for {len(changed)} points")


if __name__ == "__main__":
    main()
