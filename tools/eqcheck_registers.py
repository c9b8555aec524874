#!/usr/bin/env python3
"""Register by register equivalence of the netlist with the RTL"""

import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict

INVERTER = "INVx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
TIE_HIGH = "TIEHIx1_ASAP7_75t_R"
TIE_LOW = "TIELOx1_ASAP7_75t_R"
FLOP = re.compile(r"^(\s*)(SDFH\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
VERDICTS = {0: "proved", 1: "disproved", 2: "undecided"}


def log(message):
    print(f"eqcheck_registers: {message}", flush=True)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def plain(name):
    return name.strip().lstrip("\\").strip()


def reference_registers(text):
    # every bit of every $dff of the reference, by the name that synthesis gives its flip-flop
    ranges = {}
    for match in re.finditer(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
        ranges[plain(match.group(3))] = (int(match.group(1)), int(match.group(2))) if match.group(1) else None
    bits = {}
    for match in re.finditer(r"\\\$dff\s+#\(.*?\)\s+\S+\s+\((.*?)\);", text, re.S):
        wire = plain(re.search(r"\.Q\((.*?)\)\s*$", match.group(1).strip(), re.S).group(1))
        if ranges[wire] is None:
            bits[wire] = escaped(wire)
            continue
        for index in range(min(ranges[wire]), max(ranges[wire]) + 1):
            bits[f"{wire}[{index}]"] = f"{escaped(wire)}[{index}]"
    return bits


def add_ports(text, ports, wires=()):
    # new outputs at the end of the module header, and new wires declared before any use
    header_end = text.index(");")
    declarations = "".join(f"  output {port};\n" for port in ports) + "".join(f"  wire {wire};\n" for wire in wires)
    return text[:header_end].rstrip() + ",\n    " + ",\n    ".join(ports) + ");\n" + declarations \
        + text[header_end + 2:].lstrip("\n")


def add_lines(text, lines):
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(lines) + "\n" + text[end:]


def buffered_scan_fault(netlist, net, depth=0):
    """What a net reaches besides scan inputs, the scan_out port and buffers that reach only these."""
    # A hold buffer can stand between a scan flop and the next scan input, so buffers are followed.
    if depth > 16:
        return f"a buffer chain longer than 16 from {net}"
    for gate in re.finditer(r"\n\s*(\S+)\s+(\S+)\s*\(([^;]*?)\.A\(\s*" + re.escape(net) + r"\s*\)([^;]*);", netlist):
        cell, instance, pins = gate.group(1), gate.group(2), gate.group(3) + gate.group(4)
        if not re.match(r"(BUFx|HB\d)", cell):
            return f"a gate other than a buffer: {cell} {instance}"
        output = re.search(r"\.Y\(\s*([^()\s]+)\s*\)", pins)
        if not output:
            return f"a buffer without an output: {instance}"
        driven = output.group(1)
        if driven.startswith("scan_out"):
            continue
        loads = [use.group(1) for use in re.finditer(r"\.(\w+)\(\s*" + re.escape(driven) + r"\s*\)", netlist)]
        if loads.count("Y") != 1 or any(pin not in ("Y", "SI", "A") for pin in loads):
            return f"more than scan inputs through {instance}: {loads}"
        if "A" in loads:
            fault = buffered_scan_fault(netlist, driven, depth + 1)
            if fault:
                return fault
    return None


def probe(reference_in, netlist_in, reference_out, netlist_out, invert=None, inserted_patterns=(), tie_high=None):
    # Bring every register bit out as an output of both designs, so that each one is a compare
    # point and the RTL can only start in the netlist's state.
    reference = open(reference_in).read()
    netlist = open(netlist_in).read()
    golden = reference_registers(reference)
    flops = {re.sub(r"\$_\w+$", "", plain(match.group(3))): match for match in FLOP.finditer(netlist)}

    # Flip-flops that the layout inserted, such as spares, have no register in the RTL. Their data
    # inputs come out instead, each compared with a constant 0 of the reference.
    inserted = {}
    for pattern in inserted_patterns:
        found = sorted(name for name in flops if fnmatch.fnmatchcase(name, pattern))
        if not found:
            sys.exit(f"eqcheck_registers: no flip-flop matches the inserted pattern {pattern}")
        named = [name for name in found if name in golden]
        if named:
            sys.exit(f"eqcheck_registers: registers of the RTL match the inserted pattern {pattern}: {named[:8]}")
        for name in found:
            inserted[name] = flops.pop(name)
    shared = sorted(set(golden) & set(flops))
    alone = sorted(set(flops) - set(golden))
    if alone:
        sys.exit(f"eqcheck_registers: flip-flops without a register of the RTL: {alone[:8]}")
    missing = sorted(set(golden) - set(flops))
    log(f"{len(golden)} register bits in the RTL, {len(flops)} flip-flops in the netlist, "
        f"{len(missing)} bits without a flip-flop")
    ports = {name: f"register_{index}" for index, name in enumerate(shared)}
    data_ports = {name: f"inserted_{index}" for index, name in enumerate(sorted(inserted))}
    if inserted:
        log(f"{len(inserted)} inserted flip-flops, their data inputs compared with 0")

    # RTL: each register bit drives its own output, and each inserted flip-flop's output is 0
    reference = add_ports(reference, list(ports.values()) + list(data_ports.values()))
    reference = add_lines(reference, [f"  assign {ports[name]} = {golden[name]};" for name in shared]
                          + [f"  assign {port} = 1'b0;" for port in data_ports.values()])
    with open(reference_out, "w") as handle:
        handle.write(reference)

    # netlist: each flip-flop's QN drives its output through an inverter
    lines = []
    wires = []
    for index, name in enumerate(shared):
        match = flops[name]
        pins = match.group(4)
        found = re.search(r"\.QN\(([^()]*)\)", pins)
        net = found.group(1).strip() if found and found.group(1).strip() else None
        if net is None:
            net = f"register_qn_{index}"
            wires.append(net)
            pins = re.sub(r",?\s*\.QN\(\s*\)", "", pins).rstrip() + f",\n    .QN({net})"
        if name == invert:
            data = re.search(r"\.D\(([^()]*)\)", pins).group(1).strip()
            pins = pins.replace(f".D({data})", ".D(register_bad_d)")
            wires.append("register_bad_d")
            lines.append(f" {INVERTER} register_bad (.A({data}), .Y(register_bad_d));")
            log(f"data input of {name} inverted")
        lines.append(f" {INVERTER} register_probe_{index} (.A({net}), .Y({ports[name]}));")
        if pins != match.group(4):
            netlist = netlist.replace(match.group(0), f"{match.group(1)}{match.group(2)} {match.group(3)} ({pins});", 1)
    if invert and invert not in ports:
        sys.exit(f"eqcheck_registers: no flip-flop {invert} to invert")

    # netlist: each inserted flip-flop's data net drives its output through a buffer
    inserted_text = {name: match.group(0) for name, match in inserted.items()}
    for name, port in data_ports.items():
        match = inserted[name]
        pins = match.group(4)
        data = re.search(r"\.D\(([^()]*)\)", pins).group(1).strip()
        if name == tie_high:
            pins = pins.replace(f".D({data})", ".D(inserted_bad_d)")
            wires.append("inserted_bad_d")
            lines.append(f" {TIE_HIGH} inserted_bad (.H(inserted_bad_d));")
            inserted_text[name] = f"{match.group(1)}{match.group(2)} {match.group(3)} ({pins});"
            netlist = netlist.replace(match.group(0), inserted_text[name], 1)
            data = "inserted_bad_d"
            log(f"data input of {name} tied high")
        lines.append(f" {BUFFER} inserted_probe_{port.split('_')[-1]} (.A({data}), .Y({port}));")
    if tie_high and tie_high not in data_ports:
        sys.exit(f"eqcheck_registers: no inserted flip-flop {tie_high} to tie high")

    # An inserted flip-flop has no partner whose start state could match its own, and left in place
    # it leaves the checker with no answer when a real fault is there to find. Its output may reach
    # only scan inputs, which the held scan enable ignores, and the scan_out port, which both designs
    # leave out, directly or through buffers; it is then replaced by a tie cell on that output.
    for index, (name, match) in enumerate(sorted(inserted.items())):
        found = re.search(r"\.QN\(([^()]*)\)", match.group(4))
        qn = found.group(1).strip() if found else ""
        if not qn:
            continue
        loads = [use.group(1) for use in re.finditer(r"\.(\w+)\(\s*" + re.escape(qn) + r"\s*\)", netlist)]
        if loads.count("QN") != 1 or any(pin not in ("QN", "SI", "A") for pin in loads):
            sys.exit(f"eqcheck_registers: inserted flip-flop {name} drives more than scan inputs: {loads}")
        if "A" in loads:
            fault = buffered_scan_fault(netlist, qn)
            if fault:
                sys.exit(f"eqcheck_registers: inserted flip-flop {name} drives {fault}")
        text = inserted_text[name]
        if text not in netlist:
            sys.exit(f"eqcheck_registers: inserted flip-flop {name} not found again in the netlist copy")
        netlist = netlist.replace(text, f"{match.group(1)}{TIE_LOW} inserted_tie_{index} (.L({qn}));", 1)
    if inserted:
        log(f"{len(inserted)} inserted flip-flops replaced by tie cells on their outputs")
    netlist = add_lines(add_ports(netlist, list(ports.values()) + list(data_ports.values()), wires), lines)
    with open(netlist_out, "w") as handle:
        handle.write(netlist)
    return ports, missing, data_ports


def unit_of(name):
    # the innermost instance of a register: the path up to its last u_ part
    parts = re.split(r"\.(?![^\[]*\])", name)
    owners = [index for index, part in enumerate(parts[:-1]) if part.startswith("u_")]
    return ".".join(parts[:owners[-1] + 1]) if owners else "(top)"


def word_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def run(work, name, budget):
    log(f"eqcheck --config job.yaml in {work} ({name})")
    start = time.time()
    with open(f"{work}/eqcheck.out", "w") as handle:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], stdout=handle, stderr=subprocess.STDOUT,
                                cwd=work).returncode
    seconds = time.time() - start
    try:
        report = json.load(open(f"{work}/report.json"))
    except (OSError, ValueError):
        report = {}
    golden = (report.get("designs") or [{}])[0].get("compare_points", {})
    resources = report.get("resources", {})
    result = {"run": name, "exit": status, "verdict": report.get("verdict", "no report"),
              "compared": report.get("comparison", {}).get("compare_points_compared"),
              "points": golden.get("collected"), "open": golden.get("open"),
              "skipped": sum(golden.get("skipped", {}).values()) if golden else None,
              "registers": report.get("counted", {}).get("stores"), "seconds": round(seconds, 1),
              "cpu_s": resources.get("cpu_s"), "peak_mb": resources.get("peak_rss_mb"),
              "budget_s": budget, "why": report.get("why", ""),
              "differ": sorted({difference.get("golden") for difference in
                                report.get("comparison", {}).get("differences", [])} - {None})}
    log(f"{name}: exit {status} {result['verdict']}, {result['compared']} of {result['points']} points compared, "
        f"{result['open']} open, {seconds:.1f} s")
    return result


def prepare(work, source, job, budget, threads):
    # inputs one folder below the real work folder, since the checker refuses links and its own folder
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(f"{work}/in")
    shutil.copytree(f"{source}/in/stages", f"{work}/in/stages")
    text = open(job).read()
    boxes = re.findall(r"'(in/[^']+\.boxes)'", text)
    for path in set(boxes):
        shutil.copy(f"{source}/{path}", f"{work}/{path}")
    text = re.sub(r"^budget_wall_s: .*$", f"budget_wall_s: {budget}", text, flags=re.M)
    text, count = re.subn(r"^threads: .*$", f"threads: {threads}", text, flags=re.M)
    if count != 1:
        sys.exit(f"eqcheck_registers: {job} has {count} threads lines, not 1")
    with open(f"{work}/job.yaml", "w") as handle:
        handle.write(text)
    return re.findall(r"^\s*- \['(in/[^']+)'", text, re.M)


def verdict_of_data(result, name, differ):
    if result["exit"] == 1:
        return "disproved" if name in differ else "undecided"
    return VERDICTS.get(result["exit"], "undecided")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of the whole-design check: job.yaml and in/")
    parser.add_argument("--work", required=True)
    parser.add_argument("--budget", type=int, default=1200)
    parser.add_argument("--threads", type=int, required=True,
                        help="threads of every run, the proof and its self-tests alike")
    parser.add_argument("--points", help="points.txt of the sign-off rtl check, to classify")
    parser.add_argument("--invert", default="u_evaluator.g_lane[0].u_lane.y_q[3]",
                        help="register bit whose data input is inverted in the self-test")
    parser.add_argument("--inserted", action="append", default=[], metavar="GLOB",
                        help="flip-flops that the layout inserts with their data input tied low, such as spares")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    source = os.path.realpath(args.run)
    os.makedirs(args.work, exist_ok=True)
    work = os.path.realpath(args.work)
    job = f"{source}/job.yaml"

    # both designs with every register bit brought out
    check = f"{work}/check"
    reference, netlist = prepare(check, source, job, args.budget, args.threads)
    ports, missing, data_ports = probe(f"{source}/{reference}", f"{source}/{netlist}", f"{check}/{reference}",
                                       f"{check}/{netlist}", inserted_patterns=args.inserted)
    with open(f"{work}/registers.tsv", "w") as handle:
        handle.write("".join(f"{port}\t{name}\n" for name, port in ports.items()))
        handle.write("".join(f"{port}\t{name}.D\n" for name, port in data_ports.items()))
    result = run(check, "registers", args.budget)

    # self-test: one register with its data input inverted must be found
    bad = f"{work}/bad"
    prepare(bad, source, job, args.budget, args.threads)
    probe(f"{source}/{reference}", f"{source}/{netlist}", f"{bad}/{reference}", f"{bad}/{netlist}", args.invert,
          inserted_patterns=args.inserted)
    mutant = run(bad, "inverted", args.budget)
    names = {port: name for name, port in ports.items()}
    names.update({port: f"{name}.D" for name, port in data_ports.items()})
    mutant["found"] = ", ".join(names.get(port, port) for port in mutant["differ"]) or None

    # self-test: the first inserted flip-flop with its data input tied high must be found
    tied = None
    if data_ports:
        tie_high = sorted(data_ports)[0]
        high = f"{work}/tied_high"
        prepare(high, source, job, args.budget, args.threads)
        probe(f"{source}/{reference}", f"{source}/{netlist}", f"{high}/{reference}", f"{high}/{netlist}",
              inserted_patterns=args.inserted, tie_high=tie_high)
        tied = run(high, "tied high", args.budget)
        tied["found"] = ", ".join(names.get(port, port) for port in tied["differ"]) or None
        tied["caught"] = tied["exit"] == 1 and data_ports[tie_high] in tied["differ"]

    # A failed run disproves only the registers that it names, and leaves the others undecided.
    differ = {names.get(port, port) for port in result["differ"]}
    def verdict(name):
        if name not in ports:
            return "no flip-flop"
        if result["exit"] == 1:
            return "disproved" if name in differ else "undecided"
        return VERDICTS.get(result["exit"], "undecided")

    # points by unit, and the sign-off's undecided points among them
    units = defaultdict(Counter)
    for name in ports:
        units[unit_of(name)][verdict(name)] += 1
    listed = defaultdict(Counter)
    unknown = []
    if args.points:
        for line in open(args.points):
            match = re.fullmatch(r"undecided registers (\S+)", line.strip())
            if not match:
                unknown.append(line.strip())
                continue
            name = match.group(1)
            listed[unit_of(name)][(word_of(name), verdict(name))] += 1

    caught = args.invert in {names.get(port) for port in mutant["differ"]}
    passed = result["exit"] == 0 and mutant["exit"] == 1 and caught and not unknown and (tied is None or tied["caught"])
    lines = [json.dumps(result), json.dumps(mutant)] + ([json.dumps(tied)] if tied else [])
    lines.append(f"registers {len(ports)} compared; RTL bits without a flip-flop: {', '.join(missing) or 'none'}")
    if data_ports:
        differ = {names.get(port, port) for port in result["differ"]}
        low = [name for name in data_ports if verdict_of_data(result, f"{name}.D", differ) == "proved"]
        lines.append(f"inserted {len(data_ports)} flip-flops ({', '.join(args.inserted)}): "
                     f"{len(low)} data inputs proved 0")
    for unit, verdicts in sorted(units.items()):
        lines.append(f"unit {unit}: " + ", ".join(f"{count} register bits {kind}" for kind, count in sorted(verdicts.items())))
    for unit, words in sorted(listed.items()):
        for (word, kind), count in sorted(words.items()):
            lines.append(f"point {word}: {count} bits ({unit}), {kind}")
    lines += [f"point not read: {line}" for line in unknown]
    if args.points:
        kinds = Counter()
        for words in listed.values():
            for (_, kind), count in words.items():
                kinds[kind] += count
        lines.append(f"points listed {sum(kinds.values())}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    lines.append(f"inverted {args.invert}: exit {mutant['exit']} (1 expected), found at {mutant['found']}")
    if tied:
        lines.append(f"tied high {sorted(data_ports)[0]}: exit {tied['exit']} (1 expected), found at {tied['found']}")
    proved = sum(verdicts["proved"] for verdicts in units.values())
    lines.append(f"result {'PASS' if passed else 'FAIL'}: {proved} of {len(ports)} register bits proved")
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[2:]:
        log(line)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
