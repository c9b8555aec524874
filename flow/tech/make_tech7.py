#!/usr/bin/env python3
"""Seven-layer ASAP7 set-up"""

import argparse
import os
import re
import sys
from pathlib import Path

BLOCK_START = re.compile(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)")
SECTION_START = re.compile(r"^\s*(PROPERTYDEFINITIONS|UNITS)\s*$")
LAYER_REF = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RC_TARGET = re.compile(r"-(layer|via)\s+(\S+)")
TRACK_LAYER = re.compile(r"^\s*make_tracks\s+(\S+)")


def read_blocks(lines):
    """Split LEF lines into top-level pieces: ('text', lines) or (kind, name, lines)."""
    pieces = []
    i = 0
    while i < len(lines):
        section = SECTION_START.match(lines[i])
        block = BLOCK_START.match(lines[i])
        if section:
            kind, name = "text", section.group(1)
        elif block:
            kind, name = block.groups()
        else:
            pieces.append(("text", None, [lines[i]]))
            i += 1
            continue
        end = re.compile(r"^\s*END\s+" + re.escape(name) + r"\s*$")
        j = i + 1
        while j < len(lines) and not end.match(lines[j]):
            j += 1
        if j == len(lines):
            sys.exit(f"make_tech7: {kind} {name} has no END line")
        pieces.append((kind, name, lines[i:j + 1]))
        i = j + 1
    return pieces


def layers_above(pieces, top_layer):
    """Layers that follow the top kept layer in the LEF's stack order."""
    order = [name for kind, name, _ in pieces if kind == "LAYER"]
    if top_layer not in order:
        sys.exit(f"make_tech7: layer {top_layer} not in the technology LEF")
    return order[order.index(top_layer) + 1:]


def derive_lef(pieces, removed_layers):
    kept, removed = [], []
    for kind, name, body in pieces:
        drop = False
        if kind == "LAYER":
            drop = name in removed_layers
        elif kind in ("VIA", "VIARULE"):
            used = {m.group(1) for m in map(LAYER_REF.match, body) if m}
            drop = bool(used & removed_layers)
        if drop:
            removed.append(f"{kind} {name}")
        else:
            kept.extend(body)
    return kept, removed


def filter_lines(lines, keep):
    return [line for line in lines if keep(line)]


def rc_line_kept(line, removed_layers):
    match = RC_TARGET.search(line)
    return not (line.lstrip().startswith("set_layer_rc") and match and match.group(2) in removed_layers)


def track_line_kept(line, removed_layers):
    match = TRACK_LAYER.match(line)
    return not (match and match.group(1) in removed_layers)


def config_value(config_text, name):
    match = re.search(r"^export\s+" + name + r"\s*\??=\s*(\S+)", config_text, re.M)
    if not match:
        sys.exit(f"make_tech7: {name} not set in the platform's config.mk")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    config_text = (platform / "config.mk").read_text()

    # technology LEF
    tech_lef = platform / "lef" / Path(config_value(config_text, "TECH_LEF")).name
    print(f"make_tech7: reading {tech_lef}")
    lines = tech_lef.read_text().splitlines(keepends=True)
    pieces = read_blocks(lines)
    removed_layers = set(layers_above(pieces, args.top_layer))
    kept, removed = derive_lef(pieces, removed_layers)
    (out / "tech7.lef").write_text("".join(kept))
    (out / "removed.txt").write_text("".join(item + "\n" for item in removed))
    print(f"make_tech7: removed {len(removed)} blocks: {' '.join(removed)}")

    # layer and via resistance and capacitance
    rc_lines = (platform / "setRC.tcl").read_text().splitlines(keepends=True)
    rc_kept = filter_lines(rc_lines, lambda line: rc_line_kept(line, removed_layers))
    (out / "setRC.tcl").write_text("".join(rc_kept))
    print(f"make_tech7: setRC.tcl keeps {len(rc_kept)} of {len(rc_lines)} lines")

    # routing tracks
    track_lines = (platform / "openRoad" / "make_tracks.tcl").read_text().splitlines(keepends=True)
    track_kept = filter_lines(track_lines, lambda line: track_line_kept(line, removed_layers))
    (out / "make_tracks.tcl").write_text("".join(track_kept))
    print(f"make_tech7: make_tracks.tcl keeps {len(track_kept)} of {len(track_lines)} lines")

    # router layers
    routing = {}
    for name in ("MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        routing[name] = config_value(config_text, name)
    if routing["MAX_ROUTING_LAYER"] in removed_layers:
        routing["MAX_ROUTING_LAYER"] = args.top_layer
    with open(out / "routing_layers.tcl", "w") as handle:
        for name, value in routing.items():
            handle.write(f"set {name} {value}\n")
    print(f"make_tech7: router layers {routing['MIN_ROUTING_LAYER']}-{routing['MAX_ROUTING_LAYER']}")


if __name__ == "__main__":
    main()
