#!/usr/bin/env python3
"""Points that an RTL change alters, found and proved with eqcheck"""

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "eco"))
from netlist import Netlist, base_name, lef_pins, write_verilog  # noqa: E402

VERDICTS = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
            4: "job, library or golden refused", 5: "tool could not run"}


def say(text):
    print(f"eqcheck_changes: {text}", flush=True)


def cut_register(netlist, name, port):
    """Take a register out and let a new input port drive what it drove."""
    master, pin_nets = netlist.cells.pop(name)
    for pin, net in pin_nets.items():
        if netlist.pins[master][pin] != "OUTPUT":
            continue
        for cell, load_pin in netlist.loads.get(net, []):
            if cell != "PORT":
                netlist.cells[cell][1][load_pin] = port
        netlist.driver.pop(net, None)
    add_input(netlist, port)


def add_input(netlist, port):
    netlist.ports.append(("input", None, None, port))
    netlist.inputs.append(port)


def open_point(netlist, point, port):
    """Feed a point from a new input port, so that both designs agree there by construction."""
    kind, name, pin = point
    if kind == "port":
        cell, driver_pin = netlist.driver[name]
        spare = f"{port}_driven"
        netlist.cells[cell][1][driver_pin] = spare
        netlist.cells[f"{port}_buffer"] = ("BUFx2_ASAP7_75t_R", {"A": port, "Y": name})
    else:
        netlist.cells[name][1][pin] = port
    add_input(netlist, port)


def point_of(text, golden):
    """Turn a compare point as the checker names it into (kind, instance, pin) of the golden."""
    if ":" in text:
        cell, what = text.rsplit(":", 1)
        if cell in golden.cells:
            kind = golden.kind(cell)
            if kind == "register" and what == "data":
                return [("register", cell, "D")]
            if kind == "clock_gate":
                return [("clock_gate", cell, pin) for pin in ("ENA", "SE")]
    if text in golden.outputs:
        return [("port", text, None)]
    for cell, (master, _) in golden.cells.items():
        if master in golden.blocks and text.startswith(cell + "."):
            return [("macro", cell, text[len(cell) + 1:])]
    return None


def run_job(args, workdir, tag, extra):
    """Run eqcheck on in/golden.v and in/candidate.v, and return its exit code and report."""
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=", 1) for item in args.constant))
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    lines = [
        "input_paths:",
        "  - ['in/golden.v']",
        "  - ['in/candidate.v']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "registers: paired",
        "mode: strict",
        f"clock: {quoted(args.clock)}",
        "max_reported_differences: 100000",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"report_json: {tag}.json",
        f"log_file: {tag}.log",
    ] + extra
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    (workdir / f"{tag}.yaml").write_text("\n".join(lines) + "\n")
    (workdir / f"{tag}.json").unlink(missing_ok=True)
    with open(workdir / f"{tag}.out", "w") as handle:
        status = subprocess.run(["eqcheck", "--config", f"{tag}.yaml"], cwd=workdir, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    try:
        report = json.loads((workdir / f"{tag}.json").read_text())
    except (OSError, ValueError):
        report = {}
    return status, report


def fail(report, status, workdir, tag):
    for reason in report.get("reasons", []):
        say(f"  {str(reason)[:300]}")
    sys.exit(f"eqcheck_changes: FAIL, exit {status} ({VERDICTS.get(status, 'unknown')}), see {workdir / (tag + '.out')}")


def new_points(texts, golden, opened):
    """The flow's points of the checker's point names that are not open yet."""
    fresh = []
    for text in texts:
        points = point_of(text, golden)
        if points is None:
            sys.exit(f"eqcheck_changes: FAIL, cannot place the point {text}")
        fresh += [point for point in points if point not in opened and point not in fresh]
    return fresh


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views, for the pin directions")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200, help="seconds for each round")
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--out", required=True, help="the changed points, one a line")
    args = parser.parse_args()
    started = time.time()

    # eqcheck refuses a path through a link, and inputs in its own folder
    workdir = Path(os.path.realpath(args.workdir))
    (workdir / "in").mkdir(parents=True, exist_ok=True)

    pins, blocks = lef_pins(args.lef)
    golden_base = Netlist(args.old, pins, blocks)
    candidate_base = Netlist(args.new, pins, blocks)
    old_registers, new_registers = golden_base.registers(), candidate_base.registers()
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    say(f"{len(added)} new and {len(removed)} removed registers are cut out of the comparison")

    opened = []
    for round_number in range(1, args.rounds + 1):
        golden = Netlist(args.old, pins, blocks)
        candidate = Netlist(args.new, pins, blocks)

        # cut the registers that only one side has
        for index, base in enumerate(removed):
            cut_register(golden, old_registers[base], f"eco_cut_old_{index}")
            add_input(candidate, f"eco_cut_old_{index}")
        for index, base in enumerate(added):
            cut_register(candidate, new_registers[base], f"eco_cut_new_{index}")
            add_input(golden, f"eco_cut_new_{index}")

        # Pair registers by name: a register that changed its kind of flop takes the golden's name.
        for base, name in new_registers.items():
            if base in old_registers and old_registers[base] != name:
                candidate.cells[old_registers[base]] = candidate.cells.pop(name)

        # points already found to differ
        for index, point in enumerate(opened):
            open_point(golden, point, f"eco_open_{index}")
            open_point(candidate, point, f"eco_open_{index}")
        write_verilog(golden, workdir / "in" / "golden.v", args.top)
        write_verilog(candidate, workdir / "in" / "candidate.v", args.top)

        # A sweep (search: points) lists in seconds every point that seems to differ or stays
        # undecided; all of them are opened. Once a sweep lists none, the full proof must pass.
        say(f"round {round_number}: {len(opened)} points open, sweeping in {workdir}")
        status, report = run_job(args, workdir, f"round{round_number}_sweep", ["search: points"])
        listed = [text.split(None, 1) for reason in report.get("reasons", []) if reason.get("code") == "points-left"
                  for text in reason.get("objects", [])]
        if status == 2 and listed:
            fresh = new_points([text for _, text in listed], golden_base, opened)
            say(f"round {round_number}: the sweep lists {len(listed)} points, {len(fresh)} of them new")
            if fresh:
                opened += fresh
                continue
        elif status not in (0, 1, 2):
            fail(report, status, workdir, f"round{round_number}_sweep")
        status, report = run_job(args, workdir, f"round{round_number}", [])
        say(f"round {round_number}: proof exit {status} ({VERDICTS.get(status, 'unknown')}) "
            f"after {time.time() - started:.0f} s")
        if status == 0:
            break

        # Differences are changed points. No answer fails, since an undecided point may differ.
        if status != 1:
            fail(report, status, workdir, f"round{round_number}")
        fresh = new_points([item["golden"] for item in report.get("comparison", {}).get("differences", [])],
                           golden_base, opened)
        if not fresh:
            fail(report, status, workdir, f"round{round_number}")
        say(f"round {round_number}: {len(fresh)} more points differ")
        opened += fresh
    else:
        sys.exit(f"eqcheck_changes: FAIL, still not proved after {args.rounds} rounds")

    # the changed points, in the flow's own naming
    with open(args.out, "w") as handle:
        for kind, name, pin in opened:
            if kind == "register":
                name = base_name(name)
            handle.write(" ".join(part for part in (kind, name, pin) if part) + "\n")
    say(f"PASS, every other point proved equal; {len(opened)} changed points in {args.out} "
        f"after {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
