#!/usr/bin/env python3
"""Register equivalence of the FMA units with pe_fma"""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time

CELL_GROUPS = ["INVBUF_{vt}_SS_nldm_220122.lib.gz", "SIMPLE_{vt}_SS_nldm_211120.lib.gz",
               "AO_{vt}_SS_nldm_211120.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib"]
INVERTER = "INVx1_ASAP7_75t_R"
SWAPS = {"XOR2": "XNOR2", "XNOR2": "XOR2", "AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}

# pe_fma instances, by the parent that holds their operand registers
UNITS = {
    "lane0": "u_evaluator.g_lane[0].u_lane.",
    "lane1": "u_evaluator.g_lane[1].u_lane.",
    "lane2": "u_evaluator.g_lane[2].u_lane.",
    "setup": "u_evaluator.u_setup.",
}
OPERANDS = {"x_q": "x", "y_q": "y", "z_q": "z", "fma_in_valid": "in_valid"}
RESET_SOURCE = "u_core_reset.stage2"
CLOCK = "core_clk"
SETUP_Y = 0xBF800000
PORTS = [("clk", "input", 1), ("rst", "input", 1), ("in_valid", "input", 1), ("x", "input", 32),
         ("y", "input", 32), ("z", "input", 32), ("out_valid", "output", 1), ("out", "output", 32)]


def log(message):
    print(f"eqcheck_fma: {message}", flush=True)


def read_outputs(libs):
    outputs = {}
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*output", line):
                    outputs[cell].add(pin)
    return outputs


def net_key(net):
    return net.strip().lstrip("\\").strip()


def escaped(net):
    if net in ("1'b0", "1'b1") or re.fullmatch(r"[A-Za-z_]\w*", net):
        return net
    return "\\" + net + " "


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body, re.M):
        if match.group(1):
            low, high = sorted((int(match.group(2)), int(match.group(3))))
            inputs.update(f"{match.group(4)}[{bit}]" for bit in range(low, high + 1))
        else:
            inputs.add(match.group(4))
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net_key(net) for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", pins.strip(), re.S)}
        instances.append((cell, name.lstrip("\\"), connections))
    return instances, inputs


def extract(instances, inputs, outputs, drivers, parent):
    # The layout names tie cells after the registers that they feed, so only flip-flops count.
    prefix = parent + "u_fma."
    registers = [index for index, (cell, name, _) in enumerate(instances)
                 if name.startswith(prefix) and cell.startswith("SDFH")]
    strangers = [name for cell, name, _ in instances if name.startswith(prefix)
                 and not cell.startswith(("SDFH", "TIEHI", "TIELO"))]
    if strangers:
        sys.exit(f"eqcheck_fma: cells under {prefix} that are no registers: {strangers[:4]}")
    # every register on the core clock, through clock-tree buffers alone
    for index in registers:
        net = instances[index][2]["CLK"]
        while net in drivers and instances[drivers[net]][0].startswith("BUF"):
            net = instances[drivers[net]][2]["A"]
        if net != CLOCK:
            sys.exit(f"eqcheck_fma: {instances[index][1]} is clocked from {net}, not {CLOCK}")

    # Walk back from the unit's registers to registers outside it. The scan pins are left out,
    # because scan is held off.
    kept = set(registers)
    sources = {}
    pending = [instances[index][2]["D"] for index in registers]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net in ("1'b0", "1'b1"):
            continue
        seen.add(net)
        if net not in drivers:
            sys.exit(f"eqcheck_fma: {prefix} reads {'port' if net in inputs else 'undriven net'} {net}")
        index = drivers[net]
        cell, name, pins = instances[index]
        if cell.startswith("SDFH"):
            if index not in kept:
                sources[net] = re.sub(r"\$_DFF\w*$", "", name)
            continue
        kept.add(index)
        pending.extend(net for pin, net in pins.items() if pin not in outputs.get(cell, ()))

    # Name each source by the port it carries. Operand registers hold the port's value and give
    # it inverted on QN; the reset synchronizer holds the inverse of the reset, so its QN is rst.
    renamed = {}
    inverted = {}
    for net, register in sorted(sources.items()):
        if register == RESET_SOURCE:
            renamed[net] = "rst"
            continue
        match = re.fullmatch(re.escape(parent) + r"(\w+)(\[(\d+)\])?", register)
        if not match or match.group(1) not in OPERANDS:
            sys.exit(f"eqcheck_fma: {prefix} reads {register}, which is no operand of pe_fma")
        inverted[net] = OPERANDS[match.group(1)] + (f"[{match.group(3)}]" if match.group(2) else "")
    return prefix, registers, kept, renamed, inverted


def write_unit(path, instances, prefix, registers, kept, renamed, inverted, probes):
    # the unit's cells, with registers named as in pe_fma and their scan pins tied off
    lines = []
    nets = set()
    stored = {}
    for index in sorted(kept):
        cell, name, pins = instances[index]
        pins = dict(pins)
        if index in registers:
            name = re.sub(r"\$_DFF\w*$", "", name[len(prefix):])
            pins.update(CLK="clk", SE="1'b0", SI="1'b0")
            stored[name] = pins["QN"]
        nets.update(net for pin, net in pins.items() if pin != "CLK")
        connections = ", ".join(f".{pin}({renamed.get(net, escaped(net))})" for pin, net in pins.items())
        lines.append(f"  {cell} {escaped(name)} ({connections});")

    # operands into the unit, and every register out of it, through inverters
    for count, (net, port) in enumerate(sorted(inverted.items())):
        lines.append(f"  {INVERTER} unit_in_{count} (.A({port}), .Y({escaped(net)}));")
    outputs = [("out_valid", stored["valid[4]"])] + [(f"out[{bit}]", stored[f"out[{bit}]"]) for bit in range(32)]
    missing = [name for name, width in probes for bit in range(width)
               if (f"{name}[{bit}]" if width > 1 else name) not in stored]
    if missing:
        sys.exit(f"eqcheck_fma: {prefix} lacks registers {missing[:4]}")
    for name, width in probes:
        outputs += [(f"{name}[{bit}]" if width > 1 else name, stored[f"{name}[{bit}]" if width > 1 else name])
                    for bit in range(width)]
    for count, (port, net) in enumerate(outputs):
        lines.append(f"  {INVERTER} unit_out_{count} (.A({escaped(net)}), .Y({port}));")

    ports = PORTS + [(name, "output", width) for name, width in probes]
    header = [f"module pe_fma ({', '.join(name for name, _, _ in ports)});"]
    header += [f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};" for name, direction, width in ports]
    header += [f"  wire {escaped(net)};" for net in sorted(nets - set(renamed) - {"1'b0", "1'b1"})]
    with open(path, "w") as handle:
        handle.write("\n".join(header + lines) + "\nendmodule\n")
    return len(outputs)


def probe_reference(source, target):
    # Bring every register of the reference out as an output of its own name, so that each
    # register is a compare point and the golden can only power up as the netlist does.
    text = open(source).read()
    probes = []
    for match in re.finditer(r"\\\$dff\s+#\(.*?\)\s+\S+\s+\((.*?)\);", text, re.S):
        name = re.search(r"\.Q\((\w+)\)", match.group(1)).group(1)
        if name == "out":
            continue
        declaration = re.search(rf"^  wire (\[(\d+):0\] )?{name};$", text, re.M)
        probes.append((name, int(declaration.group(2)) + 1 if declaration.group(1) else 1))
        text = text.replace(declaration.group(0), declaration.group(0).replace("wire", "output", 1))
    text = re.sub(r"^module pe_fma\((.*?)\);", lambda match: f"module pe_fma({match.group(1)}, "
                  + ", ".join(name for name, _ in probes) + ");", text, count=1, flags=re.M | re.S)
    with open(target, "w") as handle:
        handle.write(text)
    return probes


def mutate(source, target, register, outputs):
    # Swap the gate nearest to one register's data pin, searching back through its fan-in, for its
    # dual. Synthesis may drive the pin from a cell that has no dual, such as a full adder.
    text = open(source).read()
    data = re.search(rf"{re.escape(escaped(register).strip())}\s+\(.*?\.D\((.*?)\)", text).group(1)
    drivers = {}
    for match in re.finditer(r"^  ((\w+?)(x\w+_ASAP7_75t_\w+)) (\S+)\s+\((.*)\);$", text, re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(5))}
        for pin, net in pins.items():
            if pin in outputs.get(match.group(1), ()):
                drivers[net] = (match, pins)
    queue = [data.strip()]
    seen = set(queue)
    while queue:
        net = queue.pop(0)
        if net not in drivers:
            continue
        match, pins = drivers[net]
        if match.group(2) in SWAPS:
            line = match.group(0).replace(match.group(1), SWAPS[match.group(2)] + match.group(3), 1)
            with open(target, "w") as handle:
                handle.write(text.replace(match.group(0), line))
            return f"{match.group(4)} {match.group(1)} -> {SWAPS[match.group(2)]}{match.group(3)}"
        if "CLK" in pins:
            continue
        for pin, source_net in pins.items():
            if pin not in outputs.get(match.group(1), ()) and source_net not in seen:
                seen.add(source_net)
                queue.append(source_net)
    sys.exit(f"eqcheck_fma: no gate to swap before {register}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def check(work, name, libs, budget, threads, constants):
    lines = [
        "input_paths:",
        "  - ['in/pe_fma.probe.v', 'in/pe_fma.ref.v.boxes']",
        f"  - ['in/{name}.v', 'in/pe_fma.ref.v.boxes']",
        "verilog_design1_top: 'pe_fma'",
        "verilog_design2_top: 'pe_fma'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"'{bit}': {value}" for bit, value in constants.items()) + "}")
    lines += [f"threads: {threads}", f"budget_wall_s: {budget}", f"report_json: {name}.json",
              f"log_file: {name}.log", f"trace_vcd: {name}.vcd"]
    with open(f"{work}/{name}.yaml", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    log(f"eqcheck --config {name}.yaml in {work}")
    start = time.time()
    with open(f"{work}/{name}.out", "w") as handle:
        status = subprocess.run(["eqcheck", "--config", f"{name}.yaml"], stdout=handle, stderr=subprocess.STDOUT,
                                cwd=work).returncode
    seconds = time.time() - start
    try:
        report = json.load(open(f"{work}/{name}.json"))
    except (OSError, ValueError):
        report = {}
    golden = (report.get("designs") or [{}])[0].get("compare_points", {})
    result = {"unit": name, "exit": status, "verdict": report.get("verdict", "no report"),
              "compared": report.get("comparison", {}).get("compare_points_compared"),
              "open": golden.get("open"), "skipped": sum(golden.get("skipped", {}).values()) if golden else None,
              "registers": report.get("counted", {}).get("stores"), "seconds": round(seconds, 1),
              "why": report.get("why", "")}
    log(f"{name}: exit {status} {result['verdict']}, {result['compared']} points compared, "
        f"{result['open']} open, {seconds:.1f} s")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the layout, scan outputs removed")
    parser.add_argument("--rtl", default="rtl/pe_fma.sv", help="RTL of pe_fma")
    parser.add_argument("--work", default="build/equiv/fma")
    parser.add_argument("--budget", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    # work in the resolved folder, inputs one level below
    root = os.getcwd()
    shutil.rmtree(os.path.join(args.work, "in"), ignore_errors=True)
    os.makedirs(os.path.join(args.work, "in"))
    work = os.path.realpath(args.work)
    inputs_dir = os.path.join(work, "in")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libs = [os.path.join(platform, "asap7sc7p5t_" + group.format(vt=vt))
            for vt in ("LVT", "RVT", "SLVT") for group in CELL_GROUPS]

    # reference of pe_fma, every register an output
    command = ["gatesyn", "ref", "--top", "pe_fma", *[word for lib in libs for word in ("--lib", lib)],
               "--threads", str(args.threads), "--findings", f"{inputs_dir}/pe_fma.ref.findings",
               "-o", f"{inputs_dir}/pe_fma.ref.v", os.path.join(root, args.rtl)]
    log(f"gatesyn ref --top pe_fma > {work}/pe_fma.ref.log")
    with open(f"{work}/pe_fma.ref.log", "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"eqcheck_fma: reference failed, see {work}/pe_fma.ref.log")
    probes = probe_reference(f"{inputs_dir}/pe_fma.ref.v", f"{inputs_dir}/pe_fma.probe.v")
    log(f"reference: {len(probes)} register words, {sum(width for _, width in probes)} bits besides out")

    # units of the netlist
    log(f"reading {args.netlist}")
    outputs = read_outputs(libs)
    instances, inputs = read_netlist(args.netlist)
    drivers = {net: index for index, (cell, _, pins) in enumerate(instances)
               for pin, net in pins.items() if pin in outputs.get(cell, ())}
    results = []
    for unit, parent in UNITS.items():
        prefix, registers, kept, renamed, inverted = extract(instances, inputs, outputs, drivers, parent)
        count = write_unit(f"{inputs_dir}/{unit}.v", instances, prefix, registers, kept, renamed, inverted, probes)
        log(f"{unit}: {len(registers)} registers, {len(kept) - len(registers)} gates, {len(inverted)} operand bits "
            f"in, {count} register bits out")

        # the setup unit multiplies by -1.0, which its y port carries
        constants = {}
        if not any(port.startswith("y[") for port in inverted.values()):
            constants = {f"y[{bit}]": (SETUP_Y >> bit) & 1 for bit in range(32)}
        results.append(check(work, unit, libs, args.budget, args.threads, constants))

    # self-test: a swapped gate before s1_part0[10] of the first lane must be found
    swapped = mutate(f"{inputs_dir}/lane0.v", f"{inputs_dir}/lane0_mutant.v", "s1_part0[10]", outputs)
    log(f"mutant: {swapped}")
    mutant = check(work, "lane0_mutant", libs, args.budget, args.threads, {})

    passed = all(result["exit"] == 0 for result in results) and mutant["exit"] == 1
    with open(args.summary, "w") as handle:
        for result in results + [mutant]:
            handle.write(json.dumps(result) + "\n")
        handle.write(f"mutant {swapped}: exit {mutant['exit']} (1 expected)\n")
        handle.write(f"result {'PASS' if passed else 'FAIL'}: {sum(r['exit'] == 0 for r in results)} of "
                     f"{len(results)} units proved\n")
    log(f"{sum(result['exit'] == 0 for result in results)} of {len(results)} units proved, mutant exit "
        f"{mutant['exit']}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
