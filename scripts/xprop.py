#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT_GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]
THRESHOLDS = ["R", "L", "SL"]
BENCH = "tests/xprop/xprop_tb.sv"
BENCH_TOP = "xprop_tb"
# seed and plusargs of each run: inputs all X in reset, then a mix of 0, 1 and X
RUNS = [(1, ["+reset_inputs=x"]), (2, ["+reset_inputs=random"]), (3, ["+reset_inputs=random", "+patches=10"])]


def say(text):
    print(f"xprop: {text}", flush=True)


def design_files(root, path):
    design = json.loads(path.read_text())
    return [root / name for name in design["files"]]


def model_files(root):
    return sorted((root / "sim" / "models").glob("*.v"))


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def kit_cell_models(out, replaced, untimed=False):
    """Write the kit's cell models for every threshold voltage, leaving out the modules in replaced.

    The kit ships models of the RVT cells only; LVT and SLVT cells have the same function, so the
    models are copied under their names. For a two-state simulator, untimed copies drop the
    specify blocks, drive the delayed_* nets of the timing checks from their pins, and replace the
    edge-triggered table of the plain flops by an always block, because a table there was seen
    to pass a new value through a whole chain in one edge.
    """
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    out.mkdir(parents=True, exist_ok=True)
    written = []
    sources = [path for group in KIT_GROUPS for path in sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_*.v"))]
    sources.append(kit / "empty.v")
    module_block = re.compile(r"(?:`celldefine\s*)?^module\s+(\w+)\b.*?^endmodule\b(?:\s*`endcelldefine)?", re.M | re.S)
    for path in sources:
        text = path.read_text()
        text = module_block.sub(lambda m: "" if m.group(1) in replaced else m.group(0), text)
        if untimed:
            text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
            text = module_block.sub(lambda m: drive_delayed_pins(m.group(0)), text)
            text = re.sub(r"^(\s*)altos_dff\s*\(\s*(\w+)\s*,\s*\w+\s*,\s*(\w+)\s*,\s*(\w+)\s*,\s*\w+\s*\)\s*;",
                          r"\1reg \2_state;\n\1always @(posedge \3) \2_state <= \4;\n\1assign \2 = \2_state;",
                          text, flags=re.M)
        for vt in THRESHOLDS:
            target = out / f"{path.stem}_{vt}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            written.append(target)
    return written


def drive_delayed_pins(module):
    """Drive each delayed_PIN net of a cell model from its pin, before the endmodule."""
    header = re.search(r"^module\s+\w+\s*\(([^)]*)\)", module, re.M)
    pins = [pin.strip() for pin in header.group(1).split(",")] if header else []
    assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins if f"delayed_{pin}" in module)
    return re.sub(r"^endmodule\b", assigns + "endmodule", module, count=1, flags=re.M)


def netlist_files(root, netlist, out):
    models = model_files(root)
    cells = kit_cell_models(out / "cells", module_names(models))
    return cells + models + [Path(netlist)]


def write_list(path, files):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(f"{Path(f).resolve()}\n" for f in files))
    return path


def simulate(template, files_list, top, seed, plusargs, log):
    """Run one simulation from a command template with {files}, {top} and {seed} in it."""
    command = shlex.split(template.format(files=files_list, top=top, seed=seed)) + plusargs
    with open(log, "w") as handle:
        handle.write("# " + shlex.join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", help="file list of the design (default: RTL of the design file and sim/models)")
    parser.add_argument("--design", default="design.json", help="design file whose RTL is simulated")
    parser.add_argument("--netlist", help="gate-level netlist, simulated with the kit's cell models")
    parser.add_argument("--out", default="build/xprop")
    parser.add_argument("--runs", type=int, default=len(RUNS), help="how many of the seeds to run")
    args = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # design files and simulator command
    if args.netlist:
        files = netlist_files(root, args.netlist, out)
        variable = "SIM_4STATE_NETLIST"
        say(f"netlist {args.netlist} with {len(files) - 1} model files")
    elif args.files:
        files = [line.strip() for line in Path(args.files).read_text().splitlines() if line.strip()]
        variable = "SIM_4STATE"
        say(f"file list {args.files}, {len(files)} files")
    else:
        files = design_files(root, root / args.design) + model_files(root)
        variable = "SIM_4STATE"
        say(f"RTL of {args.design}, {len(files)} files")
    template = os.environ.get(variable)
    if not template:
        sys.exit(f"xprop: FAIL, {variable} names no simulator command (see tools/sim.mk)")
    files_list = write_list(out / "run.f", list(files) + [root / BENCH])

    # each seed
    failed = []
    for seed, plusargs in RUNS[:args.runs]:
        log = out / f"seed{seed}.log"
        say(f"seed {seed} {' '.join(plusargs)}")
        status = simulate(template, files_list, BENCH_TOP, seed, plusargs, log)
        lines = log.read_text(errors="replace").splitlines()
        errors = [line for line in lines if "error" in line.lower() and not line.startswith("XPROP")]
        for line in lines:
            if line.startswith("xprop:") or line.startswith("XPROP"):
                print("  " + line)
        for line in errors[:10]:
            print("  " + line)
        passed = status == 0 and any(line.startswith("XPROP PASS") for line in lines)
        if not passed:
            failed.append(seed)
        say(f"seed {seed} {'passed' if passed else f'FAILED (exit {status}), log {log}'}")

    if failed:
        say(f"FAIL, seeds {' '.join(map(str, failed))}")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
