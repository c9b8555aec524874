#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import shlex
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

from xprop import kit_cell_models, model_files, module_names, simulate, write_list

CHAINS = 17
BENCH = "tests/scan/scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
THREADS = 4


def say(text):
    print(f"scan_shift: {text}", flush=True)


def chain_lengths(path):
    """Count the flops of each chain in the flow's chain list (chain, position, flop per line)."""
    counts = Counter()
    positions = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        chain, position, _ = line.split("\t", 2)
        chain, position = int(chain), int(position)
        if position != positions.get(chain, -1) + 1:
            sys.exit(f"scan_shift: FAIL, {path} line {number}: chain {chain} jumps to position {position}")
        positions[chain] = position
        counts[chain] += 1
    if sorted(counts) != list(range(CHAINS)):
        sys.exit(f"scan_shift: FAIL, {path} lists chains {sorted(counts)}, not 0 to {CHAINS - 1}")
    return [counts[chain] for chain in range(CHAINS)]


def netlist_from_def(root, def_path, out):
    netlist = out / "stitched.v"
    if netlist.exists() and netlist.stat().st_mtime > Path(def_path).stat().st_mtime:
        say(f"netlist {netlist} is newer than {def_path}")
        return netlist
    say(f"writing the netlist of {def_path}")
    environment = dict(os.environ, SCAN_DEF=str(def_path), SCAN_NETLIST=str(netlist))
    log = out / "netlist.log"
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(root / "scripts" / "scan_shift.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=root).returncode
    if status != 0 or not netlist.exists():
        sys.exit(f"scan_shift: FAIL, no netlist from {def_path} (see {log})")
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("scan_shift:"):
            print("  " + line)
    return netlist


def run_verilator(files_list, plusargs, out, log):
    build = out / "verilator"
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", BENCH_TOP,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", str(build), "-o", BENCH_TOP, "-f", str(files_list)]
    with open(log, "w") as handle:
        handle.write("# " + shlex.join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        if status != 0:
            return status
        run = [str(build / BENCH_TOP), "+verilator+rand+reset+2", "+verilator+seed+1"] + plusargs
        handle.write("# " + shlex.join(run) + "\n")
        handle.flush()
        return subprocess.run(run, stdout=handle, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/flow/scan_stitch.def", help="stitched layout")
    parser.add_argument("--netlist", help="stitched Verilog netlist, used instead of the DEF")
    parser.add_argument("--chains", default="build/flow/scan_chains.tsv", help="chain list written by the stitching")
    parser.add_argument("--simulator", choices=["4state", "verilator"], default="4state")
    parser.add_argument("--netlist-only", action="store_true", help="write the netlist of the DEF and stop")
    parser.add_argument("--out", default="build/scan")
    args = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # chain lengths and netlist
    if args.netlist_only:
        netlist_from_def(root, Path(args.def_path).resolve(), out)
        return
    lengths = chain_lengths(args.chains)
    say(f"{len(lengths)} chains, {sum(lengths)} flops, lengths {' '.join(map(str, lengths))}")
    netlist = Path(args.netlist) if args.netlist else netlist_from_def(root, Path(args.def_path).resolve(), out)

    # files: kit cells, our macro and clock gate models, the netlist and the bench
    models = model_files(root)
    cells = kit_cell_models(out / "cells", module_names(models), untimed=args.simulator == "verilator")
    files_list = write_list(out / "run.f", cells + models + [netlist, root / BENCH])
    plusargs = ["+lengths=" + ",".join(map(str, lengths))]

    # shift
    log = out / f"shift_{args.simulator}.log"
    say(f"shifting in the {args.simulator} simulator, log {log}")
    if args.simulator == "verilator":
        status = run_verilator(files_list, plusargs, out, log)
    else:
        template = os.environ.get("SIM_4STATE_NETLIST")
        if not template:
            sys.exit("scan_shift: FAIL, SIM_4STATE_NETLIST names no simulator command (see tools/sim.mk)")
        status = simulate(template, files_list, BENCH_TOP, 1, plusargs, log)

    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("scan:") or line.startswith("SCAN"):
            print("  " + line)
    passed = status == 0 and any(line.startswith("SCAN PASS") for line in lines)
    if not passed:
        for line in [line for line in lines if "error" in line.lower()][:10]:
            print("  " + line)
        say(f"FAIL (exit {status}) after {time.time() - started:.0f} s, log {log}")
        sys.exit(1)
    say(f"PASS in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
