#!/usr/bin/env python3
"""Splice the changed nets' wires into the edited DEF"""

import argparse
import sys


def say(text):
    print(f"splice: {text}", flush=True)


def sections(path):
    """Lines of a DEF, and the entries of its VIAS and NETS sections by name."""
    lines = open(path).read().split("\n")
    found = {}
    for section in ("VIAS", "NETS"):
        start = next((k for k, line in enumerate(lines) if line.startswith(f"{section} ")), None)
        if start is None:
            found[section] = (None, None, {})
            continue
        end = next(k for k in range(start, len(lines)) if lines[k].startswith(f"END {section}"))
        entries, name, body = {}, None, []
        for line in lines[start + 1:end]:
            if line.lstrip().startswith("- "):
                name, body = line.split()[1], [line]
            elif name is not None:
                body.append(line)
            if name is not None and line.rstrip().endswith(";"):
                entries[name] = body
                name = None
        found[section] = (start, end, entries)
    return lines, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True, help="DEF with the new netlist and the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed the changed nets")
    parser.add_argument("--changed", required=True, help="names of the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    lines, edited = sections(args.edited)
    _, routed = sections(args.routed)

    # each changed net, routed, in place of its unrouted entry
    start, end, nets = edited["NETS"]
    routed_nets = routed["NETS"][2]
    for name in changed:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in nets else escaped
        if key not in nets:
            sys.exit(f"splice: FAIL, changed net {name} is not in {args.edited}")
        if key not in routed_nets:
            sys.exit(f"splice: FAIL, changed net {name} is not routed in {args.routed}")
        pins = " ".join(routed_nets[key]).count("( ")
        if pins > 1 and not any("ROUTED" in line for line in routed_nets[key]):
            sys.exit(f"splice: FAIL, changed net {name} has no wire in {args.routed}")
        nets[key] = routed_nets[key]

    # vias that the router made, which the edited DEF does not have yet
    via_start, via_end, vias = edited["VIAS"]
    new_vias = {name: body for name, body in routed["VIAS"][2].items() if name not in vias}
    for name, body in routed["VIAS"][2].items():
        if name in vias and body != vias[name]:
            sys.exit(f"splice: FAIL, via {name} differs between the two DEFs")

    out = []
    for k, line in enumerate(lines):
        if k == start:
            out.append(line)
            for body in nets.values():
                out.extend(body)
        elif start < k < end:
            continue
        elif via_start is not None and k == via_start:
            out.append(f"VIAS {len(vias) + len(new_vias)} ;")
            for body in list(vias.values()) + list(new_vias.values()):
                out.extend(body)
        elif via_start is not None and via_start < k < via_end:
            continue
        else:
            out.append(line)
    if via_start is None and new_vias:
        sys.exit("splice: FAIL, the router made vias and the edited DEF has no VIAS section to take them")
    open(args.out, "w").write("\n".join(out))
    say(f"{len(changed)} nets spliced, {len(new_vias)} vias added, {len(nets)} nets in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
