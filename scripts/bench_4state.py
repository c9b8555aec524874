#!/usr/bin/env python3
"""Testbench runs in the four-state simulator"""

import argparse
import json
import os
import shlex
import sys
from pathlib import Path

import xprop

BENCH_PASS = "BENCH PASS"


def say(text):
    print(f"bench_4state: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design file whose testbench and runs are used")
    parser.add_argument("--netlist", help="gate-level netlist in place of the RTL, with the kit's cell models")
    parser.add_argument("--only", nargs="*", help="run names (the value of +test=) to run; all by default")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    design_path = Path(args.design)
    design = json.loads(design_path.read_text())
    bench = design["bench"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # the macros' models lie beside the design file, in the copy that it belongs to
    models = sorted((design_path.parent / "sim" / "models").glob("*.v"))
    if not models:
        sys.exit(f"bench_4state: FAIL, no macro model under {design_path.parent / 'sim' / 'models'}")
    if args.netlist:
        cells = xprop.kit_cell_models(out / "cells", xprop.module_names(models))
        files = cells + models + [Path(args.netlist)]
        variable = "SIM_4STATE_NETLIST"
        say(f"netlist {args.netlist} with {len(cells) + len(models)} model files")
    else:
        files = [Path(name) for name in design["files"]] + models
        variable = "SIM_4STATE"
        say(f"RTL of {design_path}, {len(design['files'])} files")
    template = os.environ.get(variable)
    if not template:
        sys.exit(f"bench_4state: FAIL, {variable} names no simulator command (see tools/sim.mk)")
    files_list = xprop.write_list(out / "run.f", files + [Path(name) for name in bench["files"]])

    # every run of the testbench at the first clock's period, as the sign-off command runs it
    period = design["clocks"][0]["period_ns"]
    failed = []
    runs = 0
    for line in bench["plusargs"]:
        plusargs = shlex.split(line) + [f"+period_ns={period}"]
        name = ",".join(arg.lstrip("+") for arg in shlex.split(line) if not arg.startswith("+case_dir="))
        if args.only and not any(f"test={wanted}" == part for wanted in args.only for part in name.split(",")):
            continue
        runs += 1
        log = out / f"{name.replace('=', '_').replace(',', '_')}.log"
        status = xprop.simulate(template, files_list, bench["top"], 1, plusargs, log)
        lines = [text for text in log.read_text(errors="replace").splitlines() if text.strip()]
        verdicts = [text for text in lines if text.startswith("BENCH ")]
        passed = status == 0 and verdicts and verdicts[-1].startswith(BENCH_PASS) and \
            not any(text.startswith("BENCH FAIL") for text in verdicts)
        say(f"{name} at {period} ns: {'passed' if passed else 'FAILED'} (exit {status}, "
            f"{verdicts[-1] if verdicts else 'no verdict line'})")
        if not passed:
            failed.append(name)
    if runs == 0:
        sys.exit("bench_4state: FAIL, no run selected")
    if failed:
        sys.exit(f"bench_4state: FAIL, {len(failed)} of {runs} runs failed: {' '.join(failed)}")
    say(f"PASS, {runs} of {runs} runs passed")


if __name__ == "__main__":
    main()
