"""Shared parts of the layout report scripts"""

import csv
import pathlib
import re
import textwrap

# Instance prefixes and the unit each names, the most specific first
UNITS = [
    (r"u_evaluator\.g_lane\[(\d)\]\.u_lane\.u_rf\.", "lane {0} register file"),
    (r"u_evaluator\.g_lane\[(\d)\]\.u_lane\.u_fma\.", "lane {0} FMA"),
    (r"u_evaluator\.g_lane\[(\d)\]\.", "lane {0}"),
    (r"u_evaluator\.u_cb\.", "constant buffer (u_cb)"),
    (r"u_evaluator\.u_setup\.", "setup (u_setup)"),
    (r"u_evaluator\.u_sequencer\.", "sequencer (u_sequencer)"),
    (r"u_evaluator\.", "evaluator control"),
    (r"u_input\.u_slots\.", "slot allocator (u_slots)"),
    (r"u_input\.", "patch input (u_input)"),
    (r"u_store\.", "point store (u_store)"),
    (r"u_walker\.", "walker (u_walker)"),
    (r"u_cache\.", "vertex cache (u_cache)"),
    (r"u_output\.", "output (u_output)"),
    (r"u_core_regs\.", "core registers (u_core_regs)"),
    (r"u_ring_node\.", "ring node (u_ring_node)"),
    (r"u_core_reset\.", "core reset synchronizer"),
    (r"u_ring_reset\.", "ring reset synchronizer"),
]
UNIT_PATTERNS = [(re.compile(pattern), label) for pattern, label in UNITS]


def unit_of(name):
    """Unit of an instance or pin name; a name without a known prefix is a port or top-level cell."""
    name = name.replace("\\", "")
    if "/" not in name and "." not in name:
        return "port"
    for pattern, label in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return "top level"


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(text):
    return None if text in ("", None) else float(text)


def list_table(title, header, rows, widths=None):
    """An RST list-table, every cell as text."""
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) != "" else " "
            lines.append(("   * - " if index == 0 else "     - ") + text)
    return "\n".join(lines)


def replace_generated(path, name, text):
    """Replace the text between a file's begin and end comments for name, which must both be there."""
    path = pathlib.Path(path)
    content = path.read_text()
    begin = f".. generated {name} begin\n"
    end = f".. generated {name} end\n"
    if content.count(begin) != 1 or content.count(end) != 1:
        raise SystemExit(f"{path}: expected one pair of '{begin.strip()}' and '{end.strip()}' comments")
    head, rest = content.split(begin)
    _, tail = rest.split(end)
    path.write_text(head + begin + "\n" + text.rstrip("\n") + "\n\n" + end + tail)
    print(f"wrote the {name} section of {path}")


def paragraphs(text, width=115):
    """Text with each paragraph filled to the width; literal and table blocks stay as they are."""
    blocks = []
    for block in text.strip("\n").split("\n\n"):
        if block.startswith((" ", ".. ", "- ")):
            blocks.append(block)
        else:
            blocks.append(textwrap.fill(" ".join(block.split()), width))
    return "\n\n".join(blocks)


def fmt(value, digits=1, sign=False):
    if value is None:
        return "n/a"
    return f"{value:+.{digits}f}" if sign else f"{value:.{digits}f}"
