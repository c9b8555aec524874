#!/usr/bin/env python3
"""Register file loads of mutants 1 and 100"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
from model.microcode import ISSUE_DISTANCE, X_RF0, Y_RF0, Y_RF1, Z_RF1, Z_RF1_PAIR  # noqa: E402

SELECT_WIDTHS = [1, 2, 3, 3, 1, 1]
REGISTER_WIDTHS = [6, 6, 6]
WRITE_WIDTHS = [1, 6, 1, 3]


def rom_table(text, label):
    return {int(pc): int(value, 16)
            for pc, value in re.findall(r"8'd(\d+): " + label + r" = \d+'h([0-9a-f]+);", text)}


def split(value, widths):
    fields = []
    shift = sum(widths)
    for width in widths:
        shift -= width
        fields.append((value >> shift) & ((1 << width) - 1))
    return fields


# Registers that a word reads and uses, and the register it writes
def program_words(text, program):
    select = rom_table(text, f"select_{program}_word")
    register = rom_table(text, f"register_{program}_word")
    write = rom_table(text, f"write_{program}_word")
    words = []
    for slot in range(len(select)):
        valid, x_sel, y_sel, z_sel, _, _ = split(select[slot], SELECT_WIDTHS)
        ra0, ra1, ra1_high = split(register[slot], REGISTER_WIDTHS)
        rf_write, rf_address, _, _ = split(write[slot], WRITE_WIDTHS)
        reads = set()
        if valid:
            if x_sel == X_RF0 or y_sel == Y_RF0:
                reads.add(ra0)
            if y_sel == Y_RF1 or z_sel == Z_RF1:
                reads.add(ra1)
            if z_sel == Z_RF1_PAIR:
                reads.update({ra1, ra1_high})
        words.append({"reads": reads, "write": bool(rf_write), "address": rf_address})
    return words


# For every read of the entry, the producing write and the first extra load after it
def check_entry(program, words, entry, extra):
    own = [slot for slot, word in enumerate(words) if word["write"] and word["address"] == entry]
    loads = [slot for slot, word in enumerate(words) if extra(word)]
    failures = 0
    for slot, word in enumerate(words):
        if entry not in word["reads"]:
            continue
        producers = [w for w in own if w + ISSUE_DISTANCE <= slot]
        if not producers:
            print(f"{program} entry {entry}: read at slot {slot} before any write of the program")
            failures += 1
            continue
        producer = max(producers)
        later = [load for load in loads if load > producer]
        first = min(later) if later else None
        seen = first is not None and first + ISSUE_DISTANCE <= slot
        failures += seen
        print(f"{program} entry {entry}: read at slot {slot}, written at {producer}, next extra load "
              f"{first if first is not None else 'none'}{', SEEN' if seen else ''}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check that no read sees an extra load of mutants 1 and 100")
    parser.add_argument("--rom", default=str(ROOT / "rtl" / "pe_microcode.sv"))
    args = parser.parse_args()
    text = Path(args.rom).read_text()

    failures = 0
    for program in ("bicubic", "triangle"):
        words = program_words(text, program)
        print(f"{program}: {len(words)} slots, issue distance {ISSUE_DISTANCE}")

        # Mutant 100 loads entry 0 whenever the write stage's address is 0
        failures += check_entry(program, words, 0, lambda word: word["address"] == 0 and not word["write"])

        # Mutant 1 loads entry 43 whenever entry 11 is written
        failures += check_entry(program, words, 43, lambda word: word["write"] and word["address"] == 11)

    print(f"{failures} reads see an extra load")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
