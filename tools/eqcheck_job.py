#!/usr/bin/env python3
"""Equivalence job for the placed netlist."""

import argparse
import os
import re
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def strip_ports(source, target, ports):
    # Turn each removed output into a plain wire, so that its drivers stay in the netlist
    # and only the port goes.
    text = open(source).read()
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]
    for port in ports:
        header, count = re.subn(rf"\n\s*{re.escape(port)},", "", header)
        if count == 0:
            header, count = re.subn(rf",\s*{re.escape(port)}(?=\s*$)", "", header)
        if count != 1:
            sys.exit(f"eqcheck_job: port {port} not found in the module header of {source}")
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)};",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port} in {source}")
    with open(target, "w") as handle:
        handle.write(header + body)
    print(f"eqcheck_job: {target} without {', '.join(ports)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workdir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-in")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--golden-x", default="free")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200)
    parser.add_argument("--job", required=True)
    args = parser.parse_args()

    # check the folder rules of the checker
    workdir = os.path.realpath(args.workdir)
    if os.path.realpath(args.workdir) != os.path.abspath(args.workdir):
        sys.exit(f"eqcheck_job: {args.workdir} passes a symbolic link")
    for path in [args.reference, args.netlist] + args.hints:
        real = os.path.realpath(path)
        if os.path.dirname(real) == workdir or not real.startswith(workdir + os.sep):
            sys.exit(f"eqcheck_job: {path} must lie in a folder below {workdir}")

    # copy the netlist without the removed outputs
    if args.netlist_in:
        strip_ports(args.netlist_in, args.netlist, args.remove_port)

    boxes = args.reference + ".boxes"
    reference = os.path.relpath(os.path.realpath(args.reference), workdir)
    netlist = os.path.relpath(os.path.realpath(args.netlist), workdir)
    boxes = os.path.relpath(os.path.realpath(boxes), workdir)
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=", 1) for item in args.constant))

    # write the job
    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.hints:
        hints = [os.path.relpath(os.path.realpath(path), workdir) for path in args.hints]
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(args.job, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eqcheck_job: wrote {args.job}")


if __name__ == "__main__":
    main()
