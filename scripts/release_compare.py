#!/usr/bin/env python3
"""Comparison of the integration tables of two releases"""

import argparse
import pathlib
import re
import sys

from report_common import list_table, paragraphs, replace_generated

# Generated sections: the columns that name a row, the column whose values become columns of the
# comparison, the figures compared, the rows left out and whether the table gives both values
SECTIONS = [
    ("clock arrivals", "Clock arrivals, change in ps", ["Clock", "Sinks", "Corner"], None,
     ["Count", "Earliest", "Mean", "Latest", "Skew", "Budget reference"], {"Mode": "shift"}, False),
    ("port timing", "Port timing, change of the margins in ps", ["Ports"], "Corner",
     ["Setup margin", "Hold margin"], {}, False),
    ("scan enable", "Scan enable delay, change in ps", ["Loads"], None, ["Count", "Shortest", "Longest"], {}, False),
    ("top power", "Power at SS, one instance", ["Figure"], None, ["One instance"], {}, True),
]
SIGN_OFF_COLUMNS = {"Setup margin": "Sign-off setup", "Hold margin": "Sign-off hold"}


def tables(path, name):
    """Rows of every list-table of a generated section, each row a dict by column title."""
    text = pathlib.Path(path).read_text()
    begin, end = f".. generated {name} begin\n", f".. generated {name} end\n"
    if text.count(begin) != 1 or text.count(end) != 1:
        sys.exit(f"release_compare: {path} has no generated {name} section")
    section = text.split(begin)[1].split(end)[0]
    rows = []
    for block in re.split(r"^\.\. list-table::.*$", section, flags=re.M)[1:]:
        cells = []
        for line in block.splitlines():
            if line.startswith("   * - "):
                cells.append([line[7:].strip()])
            elif line.startswith("     - ") and cells:
                cells[-1].append(line[7:].strip())
            elif line.strip() and not line.startswith("   :") and cells:
                break
        header, *body = cells
        rows += [dict(zip(header, row)) for row in body]
    return rows


def number(text):
    try:
        return float(text.replace(",", ""))
    except ValueError:
        return None


def decimals(text):
    return len(text.split(".")[1]) if "." in text else 0


def pins(path):
    """Position of each pin of a generated pin table, by name."""
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[1] in ("west", "east", "north", "south"):
            found[words[0]] = tuple(words[1:])
    return found


def change(old, new):
    """Change from one table cell to another, in the later cell's digits; empty where either is no figure."""
    old_value, new_value = number(old), number(new)
    if old_value is None or new_value is None:
        return ""
    digits = max(decimals(old), decimals(new))
    return f"{new_value - old_value:+,.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs=2, required=True, metavar=("NOTES", "PIN_TABLE"))
    parser.add_argument("--after", nargs=2, required=True, metavar=("NOTES", "PIN_TABLE"))
    parser.add_argument("--names", nargs=2, default=["before", "after"], help="names of the two releases")
    parser.add_argument("--doc", required=True, type=pathlib.Path)
    parser.add_argument("--target", default="make eco-reports", help="the make target named in the text")
    parser.add_argument("--sections", nargs="+", metavar="NAME",
                        help="generated sections to compare, such as port-timing; every one by default")
    args = parser.parse_args()
    old_name, new_name = args.names
    known = [section[0].replace(" ", "-") for section in SECTIONS]
    wanted = args.sections or known
    unknown = sorted(set(wanted) - set(known))
    if unknown:
        sys.exit(f"release_compare: no section {', '.join(unknown)}; the sections are {', '.join(known)}")

    blocks = []
    notes = []
    for name, title, keys, pivot, figures, skipped, values in SECTIONS:
        if name.replace(" ", "-") not in wanted:
            continue
        before, after = tables(args.before[0], name), tables(args.after[0], name)
        if len(before) != len(after):
            sys.exit(f"release_compare: the {name} tables have {len(before)} and {len(after)} rows")

        # Rows left out must change exactly as the rows that are kept.
        kept = [(old, new) for old, new in zip(before, after)
                if not any(old.get(column) == value for column, value in skipped.items())]
        for column, value in skipped.items():
            for old, new in zip(before, after):
                if old.get(column) != value:
                    continue
                twin = [pair for pair in kept if all(pair[0].get(key) == old.get(key) for key in keys)]
                if not twin or any(change(old[f], new[f]) != change(twin[0][0][f], twin[0][1][f]) for f in figures):
                    sys.exit(f"release_compare: {name}, {column} {value} changes otherwise than the rows kept")
            notes.append(f"The {name} of the {value} {column.lower()} changed exactly as those shown.")

        # Sign-off's columns of the port timing must move with the margins.
        apart = 0.0
        for old, new in kept:
            for figure, other in SIGN_OFF_COLUMNS.items():
                if other in old and change(old[figure], new[figure]) and change(old[other], new[other]):
                    apart = max(apart, abs(number(change(old[figure], new[figure]))
                                           - number(change(old[other], new[other]))))
        if name == "port timing":
            notes.append(f"The sign-off slacks of every port group moved with its margins, within {apart:.1f} ps.")

        pivots = sorted({old[pivot] for old, _ in kept}, key=["SS", "FF"].index) if pivot else [None]
        header = list(keys)
        for value in pivots:
            for figure in figures:
                if values:
                    header += [old_name, new_name, "Change"]
                else:
                    header.append(f"{figure} {value}" if value else figure)
        rows = {}
        for old, new in kept:
            for key in keys:
                if old.get(key) != new.get(key):
                    sys.exit(f"release_compare: {name}: row {old.get(key)} stands against {new.get(key)}")
            label = tuple(old.get(key, "") for key in keys if key != pivot)
            row = rows.setdefault(label, {})
            for figure in figures:
                row[(figure, old.get(pivot) if pivot else None)] = (old.get(figure, ""), new.get(figure, ""))
        table_rows = []
        for label, row in rows.items():
            cells = list(label)
            for value in pivots:
                for figure in figures:
                    old, new = row.get((figure, value), ("", ""))
                    cells += [old, new, change(old, new)] if values else [change(old, new)]
            table_rows.append(cells)
        blocks.append(list_table(title, [key for key in header if key != pivot], table_rows))
        print(f"release_compare: {name}: {len(table_rows)} rows")

    # pins by edge, layer and position
    pins_before, pins_after = pins(args.before[1]), pins(args.after[1])
    moved = sorted(name for name in pins_after if name in pins_before and pins_after[name] != pins_before[name])
    only = sorted(set(pins_before) ^ set(pins_after))
    print(f"release_compare: {len(pins_after)} pins, {len(moved)} moved, {len(only)} in one table only")
    if moved or only:
        notes.append(f"Of the {len(pins_after)} pins of the pin table, {len(moved)} moved and {len(only)} are in one "
                     f"release only: {', '.join((moved + only)[:10])}.")
    else:
        notes.append(f"Every one of the {len(pins_after)} pins of the pin table stands where it stood in {old_name}.")

    text = f"""The comparison is generated by ``scripts/release_compare.py`` (``{args.target}``) from the
generated tables of these notes and those of the notes of release {old_name}. Each figure is the {new_name} figure
less the {old_name} figure. {" ".join(notes)}

""" + "\n\n".join(blocks)
    replace_generated(args.doc, "release comparison", paragraphs(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
